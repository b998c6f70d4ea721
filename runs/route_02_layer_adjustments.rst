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

Detailed routing
----------------

The first attempt ran the stage as committed in 6b146ad (24 iterations, 12
threads). Its first iteration took 1 h 36 min and left 42,229 violations; the
second iteration had done a tenth of the die after 21 minutes, which put the
stage's end hours past this session. It was stopped there, and the stage
was started again with the iteration bound as an input (``make route
ROUTE_END_ITERATION=1``, 14 threads, commit 97e9e52), meant to stop after
the first iteration so that fill, the GDS and the full sign-off run could
follow. The bound includes its own number: the router finished iteration 0
and began iteration 1, and was stopped there too. No routed database was
written, so this run has no final database, no GDS, no hand-off views and no
sign-off run.

Iteration 0 gave the same figures at 12 and 14 threads:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 42229.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    460      0   1444      0     83      0    119      0
    EOL                  0      0   1239      0    459      0    483      0    226      0     34      0     15
    Metal Spacing      329      0    711      0   1961      0   1988      0   1257      0    522      0     83
    Recheck             11      0   4347      0   3094      0   1757      0    529      0    127      0    142
    Short                0      1   1935     78   1151     21   2356    161   1252     10    462      5    115
    eolKeepOut           0      0   7956      0   1691      0   2269      0   1129      0    149      0     68
    [INFO DRT-0267] cpu time = 18:50:54, elapsed time = 01:26:05, memory = 29090.05 (MB), peak = 32281.84 (MB)
    Total wire length = 1230895 um.
    Total number of vias = 1099461.

Against route_01 (59,293), M2 fell from 24,808 to 16,188 violations and M3
from 17,906 to 8,356; M4 to M7 rose from 13,317 to 14,963. Pin access took
6 min 44 s before it. The iteration's progress shows where the time goes:

.. code-block:: text

    share of the die done   10%    20%    30%    40%    50%    60%    70%    80%    90%    100%
    route_01, minutes       4.0    7.9   11.8   21.0   27.0   39.9   52.9   62.6   86.9   100.2
    route_02, minutes       3.2    6.3    9.6   16.6   21.2   32.5   44.9   54.2   75.2    86.0

(route_01 at 12 threads, route_02's second start at 14.) The first fifth of the die takes 4 minutes a tenth; the later
tenths take 10 to 24 minutes. Which parts of the die those tenths are was not
read from the router. The placement picture (runs/msc_slice_grt.png) shows the
densest cells along the north and south edges, where 1,085 and about 1,200
pins enter a 107 um edge, and in the channels between the macros.

What the next pass changes
--------------------------

- Detailed routing cannot take one session as the design stands: iteration 0
  alone takes 1 h 26 min and leaves 42,229 violations, and iteration 1 is
  slower. Fewer cells and less crowding near the edges come first: of the
  90,923 cells, hold repair added 10,330, and 7,718 of those lie in chains
  that end at a scan input. In trial cts_02, splitting the long leaf nets in
  place of the clock-net repair met the clock slew without its skew, and
  ordering the chains by clock leaf as well cut the hold buffers to 6,093
  (1,585 on scan links) with hold met at the end of the hold stage.
- The route stage should be split so that a session can end between its
  parts: a first part with a bound of 0, its database written, and a second
  part that continues on it.
- The ECO stage (``make eco``) was run only on a copy of the globally routed
  database with its guides (setup -21.5 to 0.1 ps, 172 new or resized cells,
  343 nets rerouted by the incremental global route; detailed routing not run
  there). On the routed database it has not run.

=========================  ==========  ========  =========  ==========  ===========  ==========
stage                      cells       WNS (ps)  TNS (ns)   hold (ps)   overflow     violations
=========================  ==========  ========  =========  ==========  ===========  ==========
hold stage (route_01 DB)   88,262      -4.2      -0.02      -105.3      not run      not run
global route (GRT RC)      90,923      -70.4     -1.74      0.7         0            not run
detailed route, iter. 0    90,923      not run   not run    not run     -            42,229
=========================  ==========  ========  =========  ==========  ===========  ==========
