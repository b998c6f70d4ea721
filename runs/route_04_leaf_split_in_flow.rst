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
=========================  ==========  ========  =========  ==========  ===========

What this decides, and what is open
-----------------------------------

The clock figures and the cell count are better and setup is unchanged, so the
two steps stay in the flow. The global route is not lighter, so detailed
routing should not be expected to improve by much: its violations follow the
crowding of the middle band (route_03), which these steps do not touch. Hold
at global route misses by 6.4 ps, so the hold stage's margin of 8 ps is not
enough for the parasitics after it.

Detailed routing was started on this database beside the sign-off runs of
route_03 and a CI run. Pin access took 8 min, and the first tenth of the
die took 5 min 9 s against 2 min 58 s in route_03. At that pace the iteration
could not end within the session, so the stage was stopped there and wrote no
database. The ECO and the sign-off run of this pass have not been run.
