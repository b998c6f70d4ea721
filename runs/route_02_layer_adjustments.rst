Second pass: layer adjustments, detailed routing, ECO, final and sign-off
=========================================================================

This run takes the hold-stage database of route_01 (``4_cts.odb``, unchanged)
through global routing with new layer adjustments, detailed routing, the ECO
stage, fill, the GDS, the hand-off views, our own checks and the first full
sign-off run. Commit 6b146ad holds the flow that made it.

Global routing
--------------

route_01's detailed router ended its first iteration with 59,293 violations,
25,000 of them on M2 and 18,000 on M3. The global router now derates M2 by
0.45, M3 by 0.30, M4 by 0.15 and M5 to M7 by 0.10, so that it keeps the lower
layers freer for pin access and moves wiring up. It removed its overflow in
five extra iterations and took 5 min 6 s:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399656        211933           53.03%             0 /  0 /  0
    M3              783121        541728           69.18%             0 /  0 /  0
    M4              708624        285702           40.32%             0 /  0 /  0
    M5              782097        500409           63.98%             0 /  0 /  0
    M6              678412        135935           20.04%             0 /  0 /  0
    M7              681598        433792           63.64%             0 /  0 /  0
    Total          4033508       2109499           52.30%             0 /  0 /  0

Against route_01, M2's demand fell from 297,592 to 211,933 and M3's from
665,594 to 541,728; M4 to M7 took it up. With global-route parasitics the stage
read setup -141.3 ps before repair; setup repair brought it to -29.4 ps and
hold repair fixed 2,360 endpoints (worst -128 ps, a scan input) with 140
buffers. After legalisation and the incremental reroute:

.. code-block:: text

    metric grt_cells                    90923
    metric grt_cell_area_um2            14057.6
    metric grt_slvt_share               0.0278
    metric grt_wns_ps                   -70.4
    metric grt_tns_ps                   -1743.3
    metric grt_hold_wns_ps              0.7

The worst path (-70.4 ps) runs from ``u_sequencer.p2_step[1]`` through a select
of about 300 loads, buffered in six BUFx24 stages, to ``response_data[470]``; it
is captured on a clock gate's branch 115 ps earlier than it is launched.
19 pins are over their library's 320 ps slew limit, the worst at 478 ps on an
output buffer's input.
