Macro feed and rail ends of the power grid (pdn_01)
===================================================

This record covers three power grids tried on route_13's placed database and
the one taken into the flow. Each grid was laid again on the same placement by
``flow/trials/pdn_rebuild.tcl`` and judged with the static IR estimate of the
place stage (``flow/msc_slice/ir.tcl``, TT, 20% input activity, 101.6 mW in the
cells), at the macros' Liberty power (``make place_ir``, 104.9 mW in macros) and
at the specification's 2 and 3 mW a macro (``make place_ir_budget``, 41 mW).

Cause
-----

Sign-off's IR check now takes each macro's power from its Liberty view alone,
about 5.5 mW a macro. On route_13's database at these limits it read:

.. code-block:: text

    fail drop/VSS: 5.4853 % (at most 3), 38.4 mV at u_write_lines.g_lane[2].u_sram.u_macro (31.666, 37.68)
    fail drop/VDD: 6.751 % (at most 3), 47.3 mV at u_return_lines.g_lane[0].u_sram.u_macro (5.26, 231.312)
    figures: power_mw=129.61

Its cells read 2.72% and 2.29%, so the miss is at the macros alone. The place
stage's estimate on the same grid agreed (VDD macros 6.57%, VSS 5.11%). Each
macro's M4 supply stripes reached the grid through one two-cut stack under the
one M9 strap of their net that crosses the macro. pdngen also cut the M8
straps round every macro, because the macro grid's stacks passed through M8,
so a macro's M9 strap was fed only from above and below the macro row, and the
128x64 column at the east edge, 10 to 18 um from the nearest VDD feed point,
only through the 4 um gaps between its macros.

The earlier ``2 and 3 mW`` estimates of ``ir.tcl`` were not what they said.
The solver adds a power given by ``set_pdnsim_inst_power`` to the Liberty
power of the instance (a run with 0 mW read exactly the Liberty run's figures),
so they drew 7.5 and 8.5 mW a macro, as the old limits did. The budget mode now
sets the difference between the budget and the Liberty power.

Grids tried
-----------

- **v1**, a macro grid with M8 straps over every stripe (0.4 um on the 64x64,
  whose stripes alternate every 0.768 um, 0.3 um on the 128x64, every 0.384 um)
  and five single-cut stacks a stripe. The macros improved, but the M8 over a
  macro was still cut from the M8 beside it, and the cells got worse.
- **v2**, no macro grid. The core's M8 straps run over the macros, and five
  single-cut stacks a stripe reach the nearest M8 strap of their net, along
  their M7 track where the strap does not lie over the stripe. Every figure
  but the VSS cells came under 3%.
- **v3**, v2 with stacks at the rail ends beside the macros. The VSS cells of
  v2 were all on one rail in the channel between return lanes 2 and 3
  (y = 233.82 um, x 36.9 to 44.4 um). It had one stack, at x = 40.66 um. The
  VSS straps on either side, at 35.88 and 45.48 um, end past the rail, which
  stops 1 um short of each macro. Its cells read 17 mV at the stack and 24 mV
  at the rail's east end, against about 6 mV on the rails beside it. Each rail
  end more than 2.4 um from its rail's nearest stack, other than at the core's
  edge, now gets a stack 0.3 um inside the end, up to the nearest M8 strap
  (583 on VDD, 559 on VSS).

v3 is the flow's grid. The power grid stage also leaves the rail stacks out of
the two pin corners (104 on VDD and 52 on VSS, as route_12 took out in the
route stage), so the route stage no longer edits the grid.

Results
-------

Worst static drop in % of 0.7 V, on route_13's placement:

============  ===========  ==========  ===========  ==========  ===========  ==========  ===========  ==========
grid          Liberty      Liberty     Liberty      Liberty     budget       budget      budget       budget
              VDD cells    VDD macros  VSS cells    VSS macros  VDD cells    VDD macros  VSS cells    VSS macros
============  ===========  ==========  ===========  ==========  ===========  ==========  ===========  ==========
route_13      3.34         6.57        3.29         5.11        2.83         2.69        3.20         2.00
v1            3.62         3.31        3.43         2.37        2.84         1.92        3.25         1.07
v2            2.72         1.66        3.42         1.76        2.38         0.82        3.24         0.77
v3            2.30         1.66        2.10         1.76        2.09         0.82        1.73         0.77
============  ===========  ==========  ===========  ==========  ===========  ==========  ===========  ==========

The flow then ran the floorplan and place stages with v3 (``make place
THREADS=4``). Placement came out as route_13's (equal stage metrics, setup
+1.4 ps and hold +12.1 ps at the end of the stage), and the estimates equal
the trial's:

.. code-block:: text

    make place_ir            VDD cells 2.30%, macros 1.66%; VSS cells 2.10%, macros 1.76%
    make place_ir_budget     PASS VDD: worst drop 14.61 mV (2.09% of 0.70 V, limit 3.0%) at output25780
                             PASS VSS: worst drop 12.08 mV (1.73% of 0.70 V, limit 3.0%) at output24797

``runs/pdn_01_ir_map.png`` (``scripts/ir_map.py``) shows the worst drop per
square micron at the Liberty power, route_13's grid on the left and v3 on the
right, VDD then VSS, black for none and red for 3%. The macros show as
single points, where the solver draws their current.

The feed points do not change, since the M9 straps do not, and
``signoff/msc_slice.sources.toml`` stays as it is.

Global route on the placed database
-----------------------------------

``flow/trials/grt_trial.tcl`` (the grt stage's layers and adjustments, 30
congestion iterations, 2 threads) on the placed database, before the clock
tree:

===============================  ===============  ===============
first global route               route_13's grid  v3
===============================  ===============  ===============
M5 resource                      782,097          782,779
M7 resource                      681,598          678,982
M6 resource                      678,412          674,208
M3 resource                      783,121          782,081
extra iterations to no overflow  5                4
overflow at the end              0                0
wirelength                       1,283,853 um     1,284,019 um
usage (all layers)               48.03%           48.13%
runtime                          3 min 53 s       3 min 6 s
===============================  ===============  ===============

The macro stacks take 0.4% of M7 and give back a little of M5, since they
replace the wider two-cut stacks. The rail end stacks cost M3 and M6 a
little. ``make check_floorplan`` and ``make place_checks`` pass on the new
placed database (no strap on M3 to M7: the longest M7 run of a stack is
0.69 um).

The budget estimate fails on route_13's grid, as a check must on a bad
input (the target's last step, on that grid's voltage files):

.. code-block:: text

    PASS VDD: worst drop 19.84 mV (2.83% of 0.70 V, limit 3.0%) at PHY_EDGE_ROW_860_6_Left_2777, 80624 points
    MISS VSS: worst drop 22.41 mV (3.20% of 0.70 V, limit 3.0%) at wire25892, 80624 points

Open and unchecked
------------------

- The estimate's cell power, 101.6 mW at a 20% input toggle rate, is about
  four times the workload's 24.9 mW that sign-off uses, so the cell figures
  at placement are high. The macro figures of the route_13 grid agreed with
  sign-off's within 0.4 points.
- Sign-off has not judged the new grid. A run of its power and ir checks on
  the placed database (``-D stage=3_place``) stopped with "extraction found
  no routed net", so the check needs the routed design of the full flow.
- No detailed route and no DRC run was made on the new grid. The stacks'
  cuts are single and stand at least 0.128 um apart between nets, more than
  the V6 spacing of 45 nm, and no M7 run of one net lies within 0.08 um of
  a stack of the other (checked on v3 by script). The cut pitches of the
  pdngen arrays are unchanged.
