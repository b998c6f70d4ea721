Fourth pass: wider macro stacks, the shift-mode reset, and what the rail stacks cost the router
===============================================================================================

This pass tried wider power-grid stacks into the macros, changes the
shift-mode constraints, and measures how much the grid's rail stacks crowd the
detailed router. Its run started from the floorplan of commit 22dd554 with
only the grid changed, so that placement and the clock tree came out as in
route_04.

Macro stacks
------------

Sign-off's IR check (route_03) read the worst drop at SRAM macros, 9.16% on
VDD, while the worst cell had 4.06%. Its current file shows why. Each 64x64
macro's M4 supply stripes are joined to the grid only by the stack under the
one M9 strap of the net that crosses the macro, and the macro's current is
drawn from the stripes, so every stripe carries its share through that one
stack of two cuts a level. In ``u_return_lines.g_lane[0]`` the stripes carry
0.30 to 1.27 mA each, and the cells beside the macro sit at 0.677 V against
the macro's 0.636 V.

``flow/trials/pdn_stacks.tcl`` changes the stacks of route_04's placed
database, and ``flow/msc_slice/ir.tcl`` then gives the static IR estimate of
the place stage (20% input activity, 98.3 mW of cells and 41 mW of macros):

=====================================  ========  =========  ========  =========
grid (trial on route_04's placement)   VDD cell  VDD macro  VSS cell  VSS macro
=====================================  ========  =========  ========  =========
as built (rail stacks, 1x2 macro)      3.77%     8.74%      2.41%     7.10%
every other rail stack                 4.51%     8.76%      4.62%     7.02%
three 1x2 macro stacks 0.456 um apart  3.51%     4.28%      2.64%     2.91%
five 1x2 macro stacks                  3.44%     4.10%      2.56%     2.51%
=====================================  ========  =========  ========  =========

``flow/trials/pdn_stacks.tcl`` was taken out of the repository after route_13.
It looks for each supply net's rail stacks in a special wire of vias alone,
and the grid of the current flow keeps the stacks' patches in that wire too,
so on route_13's placed database the trial stops with ``VDD: no rail stacks
or no grid``.

The flow then asked pdngen for stacks of six cuts in one row (``-max_columns
6``) in place of two, and route_05 ran from the floorplan with that grid and
nothing else changed. On its own placement that gave less than the trial's
three separate stacks with the same number of cuts:

.. code-block:: text

    metric ir_vdd_cell_drop_pct         3.73
    metric ir_vdd_macro_drop_pct        7.00
    metric ir_vss_cell_drop_pct         2.40
    metric ir_vss_macro_drop_pct        5.35

Why one row of six cuts does less than three stacks of two, 0.456 um apart,
was not found. The separate stacks reach the stripe at three points, and the
solver may model a via array differently from the same cuts in three arrays.

Placement and the clock tree came out exactly as in route_04 (equal stage
metrics). Global routing did not. Each six-cut stack is 0.62 um wide on M5
to M7, and over the macro rows those layers carry the buses:

=================================  ==============  ==============
first global route                 route_04        route_05
=================================  ==============  ==============
M5 and M7 resource                 1,463,695       1,447,071
extra iterations to no overflow    10              24
runtime                            12 min          35 min
demand (all layers)                53.93%          55.65%
wirelength                         1,419,113 um    1,478,588 um
hold before repair                 -58.4 ps        -120.9 ps
=================================  ==============  ==============

Repair then ended at setup -64.8 ps with 966 hold buffers, but the
incremental global route after it had not ended 80 minutes later (route_04's
whole stage took 46 minutes), and the run was stopped there. The six-cut
stacks are judged at global route: 4% more wire and a slower, barely
converging global route, for a third of the drop that the trial's separate
stacks removed. The change was taken out again, and route_04's globally
routed database went on to detailed routing.

The trial's three separate stacks were then put on route_04's clock-tree
database (``flow/trials/pdn_stacks.tcl`` with MACRO_STACKS=3) and globally
routed by the grt stage's script in a trial folder. They crowd the global
route more still: its first pass needed 47 extra iterations to reach no
overflow and took 1 h 22 min, with 56.23% of demand and 1,494,801 um of wire
(5.3% over route_04). The trial was stopped there. Either way, stacks wide
enough for the macros' drop take the M5 and M7 tracks that the buses need
over the macro rows, so the macros' supply needs another route, such as
stacks placed between the bus columns or a finer M9 pitch over the macro rows
alone.

Rail stacks and the detailed router
-----------------------------------

The rail stacks stand in 44 columns, one under each M9 strap, 2.4 um apart.
``scripts/route_violations.py --columns`` counts route_03's violations by
their distance to the nearest column:

.. code-block:: text

    within 0.15 um of a column: 12563 of 38960 (32%), on 12% of the width
      by layer: M4 4656, M2 2887, M3 2341, M6 1047, M5 977, V4 223, M7 188, ...
      within 0.03 um of a row edge: 6139 (49%, on 22% of the height)

So the columns hold violations at 2.7 times the average density, and half of
those sit at a rail, where a stack's pads meet M2 and M4.

To see what thinning them would give, ``flow/trials/pdn_stacks.tcl`` kept
every other rail stack (RAIL_STACKS=half) on route_02's globally routed
database, and ``flow/trials/drt_trial.tcl`` ran the router's first iteration
on it at 6 threads, stopped after 60% of the die. Against route_03, on the same
global route at 14 threads:

=============  ===================  ===================
share of die   route_03, all        every other stack
=============  ===================  ===================
30%            12,777 (9 min 43 s)  11,274 (16 min 45 s)
60%            21,888 (34 min 32 s) 18,583 (62 min 25 s)
=============  ===================  ===================

Half the stacks take 12 to 15% off the violations. The times are at
different thread counts. Scaled by threads alone, the trial ran about a
quarter faster, but that scaling is only a rough guide. The same change
raised the cells' estimated drop to 4.51% on VDD and 4.62% on VSS, so it was
not taken: the IR limit is already missed, and the stacks are not the main
cause of the router's trouble.

Shift-mode reset
----------------

In shift mode the tester holds ``rst_n`` deasserted, as the scan shift
testbench does. ``flow/msc_slice/shift.sdc`` now says so by case analysis.
Before, the path from ``rst_n`` into the APB side's synchronizer of the core
reset level was a crossing whose 1 ns bound also counted the tester's 5 ns
input delay, and it missed by 5.10 ns. The functional mode still times the
reset. A run of ``signoff run --only slack,constrained,exceptions`` on route_03's
final database with the new file: shift setup at SS now passes, and the
failing slack items are func SS setup and FF hold on the one scan link, as
before.

Floorplan check
---------------

The first CI run of this change failed in ``make check_floorplan``: pdngen
puts a 0.62 x 0.05 um patch on M6 at each six-cut macro stack, and the check
took any supply shape over 0.2 um on M3 to M7 for a strap (758 misses on
VSS alone). A strap is far longer than a stack's patch, so the bound is now
1.0 um. A placed database with a 20 um VDD strap added on M6 still fails the
item (``MISS routing_layers: VDD has a strap on M6``), and the flow's own
placed database passes.
