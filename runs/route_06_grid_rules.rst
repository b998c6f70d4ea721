Grid rules, clock spacing rules and global-route trials (route_06, route_07)
=============================================================================

Sign-off's DRC of route_03 (60 of 297 windows) found four rules broken by the
power grid alone, away from any signal wire:

.. code-block:: text

    rule/M8.A.1     2700 of 'Min. area of M8 : 7520nm2' at (40.66, 159.84) ...
    rule/V8.S.1-2   2023 of 'Min. spacing between V8 : 57.nm' at (43.11, 159.57) ...
    rule/V8.W.1     1386 of 'Exact width of a V8 instance' at (40.64, 160.40) ...
    rule/M9.L.1       20 of 'Minimum feature length of M9 : 40nm' at (69.44, 1.07) ...

Each rail stack ran from M2 to M9 with one cut a level. Where the rail lay
under an M8 strap of its own net, its V8 cut stood beside the cuts of
pdngen's M8-to-M9 array, so the cuts merged or came too close. Everywhere
else its M8 pad, 54 x 40 nm, was under the layer's minimum area. The stacks
on the first and last rails put their M9 pad 11 nm past the end of the M9
strap.

``add_rail_stacks`` (``flow/lib/power.tcl``) now ends a stack on its own M8
strap, lengthens the M8 pad of every other stack to 200 x 40 nm, and
lengthens an M9 strap by 11 nm over the pad of the stack at each of its ends.
A first version left those end stacks out. The floorplan then had no stack on
the top VDD rail or the bottom VSS rail, and the placed database's
``check_power_grid`` (``make place_checks``, in CI) failed with PSM-0069 on
the end caps and buffers of the top row, so the strap is lengthened instead.
Nothing below M8 changes, so placement, the clock tree and the hold stage came
out exactly as in route_04 (place 74,891 cells at -47.3 ps, hold stage 84,089
cells at -6.0 ps and +7.9 ps hold).

A scratch count of the four rules' geometry, with KLayout's region
operations on the M8, V8 and M9 shapes of the floorplan database, is only a
guide; sign-off's drc on the GDS is the check:

=====================  =========  =========
shapes on M8, V8, M9   route_04   route_06
=====================  =========  =========
M8 under 7,520 nm2     11,439     0
V8 edges not 40 nm     5,752      0
V8 closer than 57 nm   8,560      0
M9 edges under 40 nm   88         0
=====================  =========  =========

Global-route trials
-------------------

route_06 keeps the global-route settings of route_04. Two trials on route_04's
clock-tree database tried what the router would gain from lighter lower
layers.

Adjustments of 0.55 on M2, 0.40 on M3 and 0.25 on M4 (the flow's are 0.45,
0.30 and 0.15) moved demand up as intended, at a large cost in the global
router's time. A third setting of 0.65, 0.45 and 0.30 was still removing
overflow after 18 extra iterations and was stopped.

=================================  ==============  ================
first global route                 route_04        0.55/0.40/0.25
=================================  ==============  ================
extra iterations to no overflow    10              16
runtime                            12 min          43 min
M2 demand                          220,111         191,382
M3 demand                          550,084         499,226
M4 demand                          303,289         340,101
M6 demand                          152,355         204,895
wirelength                         1,419,113 um    1,482,074 um
vias                               843,152         921,841
setup before repair                -188.9 ps       -198.6 ps
hold before repair                 -58.4 ps        -95.0 ps
=================================  ==============  ================

Repair on that route then met 2,947 hold endpoints (inserting 765 hold
buffers) and left setup at -96.8 ps, and the incremental global route after it
stopped with an error, 1 h 25 min into the stage, so the trial has no
database and no detailed-route figure:

.. code-block:: text

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (79, 396) usage=65535 limit=3300

A usage of 65,535 is the counter's ceiling rather than a demand, so this reads
as a fault of the incremental router on a heavily adjusted grid. Lighter lower
layers may still help the detailed router, but at these settings the global
route costs three to four times its time and ends in a crash, so the flow
keeps route_04's settings.

OpenROAD's other global router (``global_route -use_cugr``, trial only,
without repair) finished in 1 min with 1,011 wire overflows left and
1,479,749 um of wire, and read setup at -248.1 ps. The flow's detailed
router needs a route without overflow, so it was not taken further.

Clock spacing rules
-------------------

The tree builder puts a non-default rule on the upper nets of each tree, and
the routed DEF lists 343 of them, each with twice the normal spacing (M4 width
24 nm at 48 nm spacing). On route_04 788 nets carry one, many of them the
gated clocks of the tracker's entries (for example
``clonenet_1_u_tracker.g_entry[9].static_gated_clk``), which lie in the middle
band where the router's violations are densest. A trial took the rules off
route_04's globally routed database (``$net setNonDefaultRule NULL``) and ran
``flow/trials/drt_trial.tcl`` at 10 threads with route_04's guides:

=============  ======================  ======================
share of die   route_04, 14 threads    no spacing rules, 10
=============  ======================  ======================
30%            13,870 (10 min 55 s)    9,653 (8 min 10 s)
60%            23,630 (29 min 35 s)    18,243 (19 min 24 s)
80%            30,593 (50 min 48 s)    21,844 (29 min 00 s)
all            43,686 (1 h 21 min 41)  33,851 (39 min 42 s)
cpu time       17 h 34 min             5 h 43 min
=============  ======================  ======================

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 33851.
    [INFO DRT-0267] cpu time = 05:42:38, elapsed time = 00:39:41, memory = 28058.72 (MB), peak = 30154.79 (MB)

The violations fall by 23% over the whole die, and the iteration takes a third
of the processor time. The fall is away from the grid's stack columns.
``scripts/route_violations.py --columns 2.28,2.4,1.08,0.27`` counts 12,607 of
the trial's 32,658 violations in its file within 0.15 um of a column (39%),
against 13,386 of 39,997 on route_04, so the stacks are now the larger part of
what is left. The router still plans on route_04's guides, which
were made with the rules in place. The clock stage
(``flow/msc_slice/cts.tcl``) now takes the rules off right after the tree is
built, so that global routing plans without them too.

The passes
----------

route_06 ran the flow of commit 667645a from the floorplan. Beside the grid,
its hold stage keeps the ``scan_in`` port buffers in the chain restitch
(``flow/lib/scan_by_leaf.tcl``), which removed 44 scan-only buffers in place
of 61. Placement and the hold stage came out as in route_04 but for those 17
buffers (84,100 cells). The clock spacing trial then showed the larger gain,
so route_06 was stopped in its global route's repair, and route_07 runs the
flow of commit aef3618, which also takes the clock spacing rules off, from
the floorplan.

In route_07 the clock stage took the rules off 710 nets, and no net of its
database has one. The tree's figures at placement are those of route_04
(insertion 409.1 ps, register spread 114.8 ps, macro lead 17.4 to 68.0 ps),
and so is the hold stage (setup -6.0 ps, hold +7.9 ps). The first global route
needed the same ten extra iterations and carries less demand on the clock
layers:

=================================  ==============  ==============
first global route                 route_04        route_07
=================================  ==============  ==============
M5 demand                          510,358         512,490
M6 demand                          152,355         140,665
M7 demand                          439,181         419,790
all layers                         2,175,378       2,154,925
wirelength                         1,419,113 um    1,422,413 um
setup before repair                -188.9 ps       -196.7 ps
hold before repair                 -58.4 ps        -48.7 ps
=================================  ==============  ==============

Repair and the incremental route then ended as route_04's did, without
overflow, in 41 min for the stage:

=========================  ==========  ========  =========  =========
global route stage         cells       WNS (ps)  TNS (ns)   hold (ps)
=========================  ==========  ========  =========  =========
route_04                   85,889      -71.5     -2.18      -6.4
route_07                   85,502      -73.0     -2.84      -5.8
=========================  ==========  ========  =========  =========

The picture of route_07's globally routed database is
``runs/msc_slice_route07_grt.png`` (``make image IMAGE_STAGE=5_1_grt``).
The route stage (``flow/msc_slice/drt.tcl``, 14 threads, the router's first
iteration only) then ran on this database:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 34048.
    [INFO DRT-0267] cpu time = 04:53:46, elapsed time = 00:23:51, memory = 27877.20 (MB), peak = 31160.52 (MB)
    metric route_violations             33038

=============  ======================  ======================
share of die   route_04                route_07
=============  ======================  ======================
30%            13,870 (10 min 55 s)    9,643 (6 min 51 s)
60%            23,630 (29 min 35 s)    18,301 (13 min 08 s)
80%            30,593 (50 min 48 s)    21,753 (18 min 04 s)
all            43,686 (1 h 21 min 41)  34,048 (23 min 51 s)
cpu time       17 h 34 min             4 h 54 min
=============  ======================  ======================

So the flow confirms the trial: 22% fewer violations after the first
iteration, in under a third of the time. The pass was stopped after the route
stage; the ECO, final, GDS and sign-off stages were not run on it, so its DRC
and LVS figures, the new grid's DRC in a GDS, and its extracted timing are
still to come. At about 24 minutes an iteration, a route stage with further
iterations now fits in a run. The route stage was then run again with a bound of 15
iterations and ended clean; route_07's later stages and its sign-off are in
``runs/route_07_full_route.rst``.
