Third pass to global route: leaf split and chains by clock leaf in the hold stage
================================================================================

Trial cts_02 showed two changes to the clock-tree database that cut the hold
buffers and the clock's spread. They are now the first steps of the hold stage
(``flow/msc_slice/hold.tcl``), and the clock-net repair is gone:

- each clock leaf net whose registers and driver span more than 40 um is
  split by location into groups with a BUFx8 each
  (``flow/lib/clock_leaf.tcl``),
- each chain is ordered again by the clock leaf of its flops, in serpentine
  order of the leaf groups and then of the flops
  (``flow/lib/scan_by_leaf.tcl``).

This run starts from route_01's clock-tree database (``4_1_cts.odb``,
unchanged) and ran the hold stage and global routing. It was judged at global
route; detailed routing was not started.

Hold stage
----------

.. code-block:: text

    metric hold_leaf_nets_split         316
    metric hold_leaf_buffers            844
    scan chains by clock leaf: lengths 1023,1023,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,1023,1024,75, 61 scan buffers removed
    metric cts_cells                    84089
    metric cts_wns_ps                   -6.0
    metric cts_hold_wns_ps              7.9

The stage took 13 min at 8 threads and matches trial cts_02b (84,264 cells,
hold +6.6 ps). ``scripts/hold_buffer_ends.tcl`` counts 5,918 hold buffers,
1,583 of them ending at a scan input (route_01: 10,330 and 7,718).

Global route
------------

The global router needed ten extra iterations to remove its overflow (route_02
five) and took 46 min in all, beside the sign-off run of route_03. Demand is
3% higher than route_02's although the design has 5,000 fewer cells. The leaf
buffers add clock wire, and chains ordered by leaf make longer scan links
between leaf groups:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399657        220111           55.07%             0 /  0 /  0
    M3              783121        550084           70.24%             0 /  0 /  0
    M4              708624        303289           42.80%             0 /  0 /  0
    M5              782097        510358           65.26%             0 /  0 /  0
    M6              678412        152355           22.46%             0 /  0 /  0
    M7              681598        439181           64.43%             0 /  0 /  0
    Total          4033509       2175378           53.93%             0 /  0 /  0

The placement picture is ``runs/msc_slice_route04_grt.png`` (``make image
IMAGE_STAGE=5_1_grt``).

With global-route parasitics the stage read setup -188.9 ps and hold
-58.4 ps before repair (route_02: -141.3 ps, and hold at -128 ps on a scan
input). Repair added 1,800 cells, 1,619 of them hold buffers, and ended at
setup -71.5 ps and hold -6.4 ps.

``make clock_report`` on this database (placement parasitics for the clock
wires) against route_01's tree on route_02's globally routed database:

=======================================  ==================  ==================
figure                                   route_02 (GRT)      route_04 (GRT)
=======================================  ==================  ==================
TT clock-pin slew, worst                 62.2 ps, 7 over     45.4 ps, none over
SS insertion, min / mean / max           315 / 412 / 527     307 / 382 / 452
SS register spread                       212 ps              144 ps
SS port registers over 50 ps             475 of 3,303        73 of 3,307
TT port registers over 50 ps             not read            16 of 3,307
SS macro clock lead, pins outside        not read            18 of 38
=======================================  ==================  ==================

=========================  ==========  ========  =========  ==========  ===========
stage                      cells       WNS (ps)  TNS (ns)   hold (ps)   overflow
=========================  ==========  ========  =========  ==========  ===========
route_02, global route     90,923      -70.4     -1.74      0.7         0
route_04, hold stage       84,089      -6.0      -0.02      7.9         not run
route_04, global route     85,889      -71.5     -2.18      -6.4        0
route_04, final (sign-off) 85,889      -167.7    -23.4      -1.5        -
=========================  ==========  ========  =========  ==========  ===========

What this decides, and what is open
-----------------------------------

The clock figures and the cell count are better and setup is unchanged, so the
two steps stay in the flow. The global route is not lighter, so detailed
routing should not be expected to improve by much: its violations follow the
crowding of the middle band (route_03), which these steps do not touch. Hold
at global route misses by 6.4 ps, so the hold stage's margin of 8 ps is not
enough for the parasitics after it.

A first start of detailed routing on this database, beside the sign-off runs
of route_03 and a CI run, took 5 min 9 s for the first tenth of the die
against 2 min 58 s in route_03, and was stopped there without a database.

Detailed route and final
------------------------

The route stage then ran alone on this globally routed database (commit
25745c8, whose grid is that of this run), with the router's first iteration
only, as in route_03:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 43686.
    [INFO DRT-0267] cpu time = 17:33:41, elapsed time = 01:21:41, memory = 29424.12 (MB), peak = 33136.54 (MB)
    metric route_violations             39997

=============  ===================  ===================
share of die   route_03             route_04
=============  ===================  ===================
30%            12,777 (9 min 43 s)  13,870 (10 min 55 s)
60%            21,888 (34 min 32 s) 23,630 (29 min 35 s)
80%            28,896 (57 min 07 s) 30,593 (50 min 48 s)
all            42,229 (1 h 33 min)  43,686 (1 h 22 min)
=============  ===================  ===================

The iteration took 11 minutes less and left 3% more violations, in line with
the 3% more global-route demand. The map has the same shape as route_03's,
densest in the middle band's west at y 95 and 165 to 170 um, and a third of
the violations again lie within 0.15 um of a stack column
(``scripts/route_violations.py --columns 2.28,2.4,1.08,0.27``):

.. code-block:: text

    within 0.15 um of a column: 13386 of 39997 (33%), on 12% of the width
      by layer: M4 5063, M2 2859, M3 2483, M5 1131, M6 1079, V4 261, M7 216, ...
      within 0.03 um of a row edge: 6591 (49%, on 22% of the height)

The ECO stage read the routed database with the kit's extraction and changed
nothing, because the route has more than 1,000 violations:

.. code-block:: text

    metric eco_start_wns_ps             -167.7
    metric eco_start_tns_ps             -23366.3
    metric eco_start_hold_wns_ps        -1.5
    metric eco_route_violations_before  39997
    metric eco_start_electrical_misses  298

Setup is 44 ps worse than route_03's at the same point (-123.9 ps), and hold
13 ps better (-14.8 ps, both corners in one session).


The final stage placed fill and extracted the design, and the GDS streamed in
about a minute (147 MB). ``make scan_shift`` passes on the final netlist
(17 chains, 16,450 flops, 4,352 bits). The picture is
``runs/msc_slice_route04_final.png`` (``make image IMAGE_STAGE=6_final``).

``signoff run --only slack,electrical,ir`` judged the final database with its
own extraction. The slack check took 15 min at 12 cores:

.. csv-table::
   :header: "Item", "route_03 (full run)", "route_04 (slack and electrical checks)"
   :widths: 22, 30, 30

   "setup, func SS", "-123.9 ps, 595 endpoints, TNS -16.8 ns", "-167.7 ps, 729 endpoints, TNS -23.4 ns"
   "output setup, func SS", "met", "-7.1 ps on ``mem_req_addr[4]``"
   "setup, shift SS", "-5.10 ns on ``rst_n``", "met (``rst_n`` held in shift)"
   "hold, func and shift FF", "-4.4 ps on one scan link", "-1.5 ps on one tracker register"
   "slew over 320 ps, SS", "291 pins, worst 489 ps", "284 pins, worst 549 ps"
   "capacitance over 23.04 fF, SS", "12 pins, worst 30.6 fF", "8 pins, worst 30.8 fF"

The IR check took 20 min and read the same drop as route_03, VDD 9.16%
(64.1 mV) at ``u_return_lines.g_lane[0]`` and VSS 7.71% (53.9 mV) at
``u_write_lines.g_lane[2]``, both at macros, as the grid is the same. In its
voltage files the worst cells read 4.07% on VDD and 2.67% on VSS.

The worst setup path now starts at ``u_sequencer.p2_valid`` and ends at
``response_data[336]``, the same select as before. The dirty route's detours
cost setup more than in route_03, so the leaf split does not help setup at
this stage. The clocks, DRC, LVS and routing checks and our own clock report
followed in a later full run, below.

Full sign-off run, views and clock report
-----------------------------------------

``signoff run signoff/msc_slice.toml -j 5 --record`` then judged route_04's
final database and GDS in full. It took 2 h 24 min beside the trials of
route_06 and ended with 21 checks passed and seven open, each under its row in
``signoff/pending``:

.. code-block:: text

    SIGNOFF OPEN msc_slice (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =========================================  ==========================================
check                      route_03 (full run)                        route_04 (full run)
=========================  =========================================  ==========================================
routing                    57,897 markers, 4 of 52 items pass         60,489 markers, 4 of 50 items pass
drc                        26,295 markers, 25 of 27 items fail        26,666 markers, 24 of 26 items fail
lvs                        1,621 shorts, 42 wires missing in the GDS  1,778 shorts, 47 wires missing in the GDS
setup, func SS             -123.9 ps, 595 endpoints, TNS -16.8 ns     -167.7 ps, 729 endpoints, TNS -23.4 ns
setup, func TT and FF      met                                        +28.8 ps and +132.7 ps
setup, shift SS            -5.10 ns on ``rst_n``                      +809 ps
hold, SS / TT / FF         met / met / -4.4 ps                        +9.0 / +6.1 / -1.5 ps
clocks                     TT slew 72.7 ps, 722 port registers over   TT slew met, 186 / 155 / 91 port
                           at SS                                      registers over at SS / TT / FF
electrical, SS             291 slew and 12 capacitance pins           284 and 8, and ``scan_in[16]`` without a
                                                                      port buffer
ir, VDD / VSS              9.16% / 7.71%                              9.16% / 7.71%
power                      170.9 mW                                   171.3 mW (145.7 mW in the macros)
=========================  =========================================  ==========================================

Four of the DRC items come from the power grid and not from the route:
M8.A.1 (2,734), V8.S.1-2 (2,049), V8.W.1 (1,406) and M9.L.1 (20). Their cause
and fix are in ``runs/route_06_grid_rules.rst``. ``scan_in[16]`` lost its port
buffer in the hold stage's chain restitch, which joined the first flop to the
port's net ahead of the buffer. The other sixteen chains passed the item only
because hold repair had put a buffer on their first link. The restitch now
starts after the port buffer.

The IR check draws 7.5 mW for each 64x64 macro and 8.5 mW for each 128x64
macro, because it adds the limits' macro power to the 5.5 mW of each macro's
Liberty. The specification (section Power) budgets 2 and 3 mW.

``make views`` wrote every hand-off view of this database (layout 130 s,
Liberty at SS, TT and FF in a session each, 255 to 291 s, SDC per mode 175
and 186 s). ``make clock_report`` with the run's own SPEF per corner:

.. code-block:: text

    INFO SS insertion_clk: 306.0 min, 384.0 mean, 494.5 max ps over 16375 registers
    INFO SS register_skew_clk: 188.5 ps, latest minus earliest register
    MISS SS macro_clock_lead: 38 pins 23.9 to 88.2 ps before the clk register mean, 57.4 on average ..., 19 pins outside
    MISS SS port_spread_clk: 3307 port registers, worst 110.5 ps from the mean 384.0 ps at request_data\[451\]$_DFF_P_/CLK, bar 50.0 ps, 186 over
    PASS TT clock_pin_slew_clk: worst 50.8 ps at mem_req_data\[305\]$_DFF_P_/CLK, limit 60.0 ps
    MISS TT port_spread_clk: 3307 port registers, worst 91.5 ps from the mean 286.9 ps at read_data\[505\]$_DFF_P_/CLK, bar 50.0 ps, 155 over
    MISS FF port_spread_clk: 3307 port registers, worst 80.3 ps from the mean 233.0 ps at read_data\[505\]$_DFF_P_/CLK, bar 50.0 ps, 91 over

The leaf split keeps the TT clock-pin slew within its limit after detailed
routing (route_03: 72.7 ps, 37 pins over), and the port registers over 50 ps
fall from 722 to 186 at SS. ``make bus_plan`` was not run on this database.
