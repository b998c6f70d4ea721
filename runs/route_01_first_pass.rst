First full pass: clock nets, global and detailed routing
========================================================

This run takes cts_01's tree on through hold repair, global and detailed
routing (``make route``), meant to go on to fill, the GDS and the first full
sign-off run. It changes three things against cts_01, and it ended inside
detailed routing.

Clock-pin slew
--------------

Our clock report on the cts_01 database found 679 register clock pins over the
60 ps slew limit at TT, the worst at 107 ps. All of them sat at the end of long
wires in gated subtrees, whose registers (one tracker entry's fields, for
example) are spread over a lane or more. Resizing the clock gates would not
have helped: every gate already drives a BUFx12f. The hold stage now starts
with ``repair_clock_nets -max_wire_length 40``, which put 529 buffers into 233
clock nets and brought the worst slew at TT to 46 ps on the same database (80
um left 332 pins over).

That repair picks the smallest buffers, BUFx2 to BUFx4f in SLVT, also on the
upper levels of the tree, and it does not balance. Setup went to -69.6 ps and
hold to -177 ps, and a bounded setup repair brought setup back to -1.5 ps. Hold
repair then stopped after 161 buffers at -105 ps (RSZ-0064), against 6,103
buffers and -27 ps in cts_01. (Correction, from run cts_02: the closing message
RSZ-0032 does not count the cells that hold repair adds. This stage added
10,329 cells, from 77,933 to 88,262.) What remained at the end of the stage, by end
pin: 594 scan inputs (worst -105 ps, mostly at FF) and 403 data inputs (worst
-41 ps). Our clock report on the globally routed database (``make clock_report
ODB=build/msc_slice/5_1_grt.odb``, placement parasitics) shows both sides of
the trade:

.. code-block:: text

    INFO SS insertion_clk: 315.5 min, 411.7 mean, 527.2 max ps over 16375 registers
    MISS TT clock_pin_slew_clk: worst 62.2 ps at u_tracker.g_entry\[97\].install_known$_DFF_P_/CLK, limit 60.0 ps, 7 pins over
    MISS SS port_spread_clk: 3303 port registers, worst 115.5 ps from the mean 411.7 ps at fill_data\[239\]$_DFF_P_/CLK, bar 50.0 ps, 475 over
    MISS SS macro_clock_lead: 38 pins 15.4 to 91.4 ps before the clk register mean, 50.2 on average

The slew misses fell from 679 to 7, but the registers now spread over 212 ps
at SS (110 ps in cts_01), and 475 port registers lie more than 50 ps from the
mean. The next pass should give the clock-net repair strong LVT buffers only,
run it before the delays of the gated branches are chosen, and keep the
registers of one clock gate together in placement.

Global routing
--------------

At the stock 25% layer adjustment the global router was still removing
overflow after ten extra iterations of about two minutes each, with M3, M5 and
M7 over 64% used in the two-iteration check of place_08. A test at 15% on the
vertical layers was no quicker. At 10% on M2 to M7 it finished in 3.6 minutes
with no overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              663894        297033           44.74%             0 /  0 /  0
    M3             1004755        663654           66.05%             0 /  0 /  0
    M4              712530        228928           32.13%             0 /  0 /  0
    M5              782097        455928           58.30%             0 /  0 /  0
    M6              678412         91635           13.51%             0 /  0 /  0
    M7              681598        356590           52.32%             0 /  0 /  0
    Total          4523286       2093768           46.21%             0 /  0 /  0

The vertical layers carry most of the wiring: the die is 2.5 times as tall as
it is wide, and the buses run north to south. M6 stays nearly empty.

With global-route parasitics, setup repair took 729 failing endpoints to
-30.7 ps, and hold repair fixed the rest within its margin with 125 buffers.
After the incremental reroute and legalization the stage reads:

.. code-block:: text

    metric grt_cells                    90818
    metric grt_cell_area_um2            14048.2
    metric grt_wns_ps                   -44.6
    metric grt_tns_ps                   -1594.2
    metric grt_hold_wns_ps              -5.8

Eight pins are over the 320 ps slew limit of their library, the worst by 35 ps,
on three gate clones and a wire buffer.

The picture ``runs/msc_slice_grt.png`` is the globally routed database, drawn
by ``make image IMAGE_STAGE=5_1_grt``: flops dark blue, other logic light blue,
buffers green, macros orange, the keep-out and the blocked strips east of the
last lane red. The flops fill the die, the two macro rows keep their channels,
and the middle band west of the 128x64 macros is the least dense.

Detailed routing
----------------

The detailed router (12 threads) took 1 h 40 min for its first iteration and
ended it with 59,293 violations, at a peak of 32 GB:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    903      0   1336      0     70      0     45      0
    EOL                  0      0   2380      0   1440      0    580      0    228      0     11      0      6
    Metal Spacing      303      0   1420      0   4430      0   1648      0   1268      0    218      0     26
    Recheck             13      0   4115      0   3093      0   1550      0    394      0     52      0    109
    Short                0      1   4944    373   3996     45   1867    163   1075     10    169      0     17
    eolKeepOut           0      0  11949      0   4947      0   2867      0   1142      0     69      0     21
    Total wire length = 1224208 um.
    Total number of vias = 1148344.

Half of the violations are on M2, where the pins are reached, and most of the
rest on M3. The 10% layer adjustment that gave global routing no overflow
left the detailed router too little room on the lower layers. The second
iteration was running when this record was written, so this run has no final
database, no GDS and no sign-off run. The next pass should derate M2 and M3
far more than the upper layers (the kit's other flows use 0.5 to 0.65 on the
lowest routing layer) and judge the setting by a detailed route of a window
before a full run.

=========================  ==========  ========  =========  ==========  ===========  ==========
stage                      cells       WNS (ps)  TNS (ns)   hold (ps)   overflow     violations
=========================  ==========  ========  =========  ==========  ===========  ==========
cts_01 (placement RC)      88,345      -32.3     -0.05      -27.3       not run      not run
hold stage (placement RC)  88,262      -4.2      -0.02      -105.3      not run      not run
global route (GRT RC)      90,818      -44.6     -1.59      -5.8        0            not run
detailed route, iter. 0    90,818      not run   not run    not run     -            59,293
=========================  ==========  ========  =========  ==========  ===========  ==========
