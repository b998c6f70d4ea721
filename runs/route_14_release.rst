Closure run from a clean checkout (route_14)
============================================

route_14 is ``make signoff THREADS=8 JOBS=8`` in a fresh clone of commit
b1bbf4d with an empty build folder. It carries every change made since
route_13: the RTL change that meets the interface's two wait bounds, the
macro feed of the power grid, the bus registers held at the bus plan's
positions, the trimmed macro clock branches and the leaner floorplan and ECO
checks. Before the sign-off run began, the clone was brought to commit
55b57ff, which changes only the views stage, the bench and the documents
(``git diff b1bbf4d 55b57ff`` touches no file of a flow stage), so the flow
stages are those of b1bbf4d and the views, the bench and the sign-off run
those of 55b57ff.

The run gives **SIGNOFF FAIL msc_slice (not signed off): 21 passed; failed:
routing, ir, lvs, slack, electrical, goals**. The run took 3 h 33 min in all,
and the sign-off run 51 min of it. The failures are:

* lvs and routing, one short between VDD and VSS on M7 at 71.888, 84.510 um,
  from the new grid's stacks beside the monitor keep-out (see Short below),
* electrical, slew over 320 ps on 20 pins at SS (24 at TT, 17 at FF),
* slack, hold at FF missed by 2.0 ps on one endpoint in func (two in shift),
* goals, ``die_area_um2`` 29,102 against at most 28,986 (see Outline below),
* ir, only because its pending row still stood. Both rails pass, with 2.14%
  on VDD and 1.97% on VSS against 3% (an estimate).

Every other check passed: size, structure, placement, design, crossings,
coverage, bench, equiv, grid, parasitics, corners, macros, power (129.91 mW,
an estimate), drc, gatesim, mutants, rtl, clocks, exceptions, constrained and
sdc. lock was not applicable in the clone, which has no locked copy beside it.

Stages
------

=========================  ========  ============================================
stage                      time      figures
=========================  ========  ============================================
synthesis, floorplan       2.1 min   69,541 cells (route_13: 69,073)
placement                  4.0 min   77,360 cells, -0.2 ps after repair
clock tree                 6.3 min
hold stage                 12.8 min  85,856 cells, setup -0.9 ps, hold +7.5 ps
global route               23.3 min  86,524 cells, +15.1 ps with the 15 ps
                                     margin, hold +7.0 ps, no overflow
detailed route             66 min    0 violations (35,578 after iteration 0)
ECO                        40 min    +6.2 ps before its edits, 58 hold
                                     buffers, 2 slew buffers; route clean
final stage and GDS        7.2 min   86,584 cells, SLVT 0.50%
sign-off run, views and    about 50  see below
own checks side by side    min
=========================  ========  ============================================

The flow took 2 h 42 min to the GDS. The global route read 1,463,892 um of
wire against route_13's 1,394,400 (+5%), because the port registers now sit
at their stations instead of beside the pins, with 54.25% of the resources
used against 52.05%.

Results
-------

.. csv-table::
   :header: "Figure", "route_13", "route_14"

   "setup at SS, func (worst)", "+1.9 ps, after the ECO's edits", "+6.2 ps (``s4_valid`` to ``u_tracker.stage4_entry[137]``), before and after the ECO"
   "setup at TT / FF, func", "+139.8 / +213.6 ps", "+157.8 / +226.7 ps (``mem_fill_data[299]`` to ``fill_data[299]``)"
   "setup at SS, shift", "+749.2 ps", "+781.1 ps"
   "hold at SS / TT / FF", "+14.4 / +7.6 / +3.9 ps", "+14.4 / +6.7 / **-2.0** ps (``fill_data[441]`` to ``u_return_lines.g_lane[6]``'s ``wdata_in[57]``)"
   "slew over 320 ps at SS", "none", "**20 pins**, worst 560 ps"
   "static IR drop, VDD / VSS (estimate)", "6.75% / 5.49% at the current limits", "2.14% / 1.97%"
   "LVS", "clean", "**one short, VDD to VSS**"
   "DRC (60 of 297 windows)", "clean", "clean"
   "macro clock lead at SS", "15.2 to 125.8 ps, 18 of 38 outside", "27.3 to 55.6 ps, 5 of 38 outside"
   "register skew SS / TT / FF", "124.0 / 95.2 / 80.4 ps", "108.5 / 88.2 / 81.1 ps"
   "port-register spread SS / TT / FF", "48.5 / 32.9 / 25.3 ps", "41.4 / 32.3 / within 50 ps"
   "TT clock-pin slew", "39.0 ps", "44.3 ps"
   "hit-path station step", "250 um", "142 um, every station within 2.7 um of the plan"
   "tightest bus step at SS", "fill input, +33.4 ps", "fill input, +28.2 ps"
   "cells / SLVT share", "86,081 / 1.21%", "86,584 / 0.50%"

Short
-----

The LVS check found one short between VDD and VSS. A scan of the final
database's supply shapes by layer (a scratch script, not committed) found the
two nets overlapping on M7 only, at 18 places in one column at x = 71.872 um,
y = 82.8 to 87.3 um. That column stands just east of the monitor keep-out,
whose east edge is at x = 71.338 um. The keep-out cuts the cell rows there,
and the grid stage stacks each rail end beside it as it does beside a macro.
The VDD and VSS rail ends of neighbouring rows get their stacks in the same M7
column, and the VSS stacks' M7 runs, 0.42 um long, reach over the VDD stacks'
M7 pads. The grid check of the placed design (run record pdn_01) looked for
M7 runs near the other net's stacks beside the macros, not beside the
keep-out. The fix belongs in the grid stage (``flow/lib/power.tcl``), for
example by keeping the rail-end stacks of the two nets in different columns,
and reruns the flow from the floorplan.

Outline
-------

The die came out at 107.892 x 269.730 um (29,101.7 um2) against the frozen
107.676 x 269.190 um. The floorplan stage sizes the core from the synthesized
area at 50% utilization, and the RTL change added 468 cells, 0.4% of the
area. The outline keeps its 1 : 2.5 aspect, but the locked goal of 28,985.0
to 28,985.6 um2 is missed. After this run the floorplan stage takes the
frozen width as given (``frozen_die_width`` in the settings). Its floorplan in
``make test`` gives 107.676 um and 50.14% starting utilization with the
changed RTL, and the rest of the flow has not run on it yet.

Slew
----

The 20 pins over the limit at SS are the 14 loads of one INVx1 (``_083918_``,
net ``_035749_``, 560 ps) and the scan-enable inputs of a group of tracker
flops (330 ps at FF). The ECO's ``repair_design`` found only 4 slew
violations where sign-off counts 34 pins, and it did not touch this net. The
placement of the bus-plan trial already showed an INVx1 with 8 loads at 390
ps that ``repair_design`` did not repair (run record place_09). Why the
repair does not see these nets is not known yet.

Hold
----

The hold miss at FF is a fill register, now held beside its east pins, that
writes the return-line macro of lane 6. Its clock comes from a port tree at
193 ps and the macro's from its trimmed branch at 212 ps, so the 50 ps input
hold of the macro is met by 2.0 ps too little. The ECO repaired hold to
+4.1 ps on its own extraction, and the final stage and sign-off read -2.0 ps.

What the own checks gave
------------------------

* Scan shift passes through all 17 chains (16,460 flops, 4,352 bits), and the
  broken chain fails as it must.
* ``clock_report`` misses only on the macro lead at SS (5 of 38 pins outside
  35 to 65 ps, least at ``u_return_lines.g_lane[4]``'s ``wclk``).
* ``bus_plan``: every station's mean position is within 2.7 um of the plan,
  and every bus step has positive setup slack at SS.
* ``check_floorplan`` passes on the final database, and its three bad inputs
  fail as they must.
* ``xcheck`` passes and ``xcheck-bad`` fails as it must; ``known-misses``
  lists none.
* ``ir_rails`` passes (VDD 2.14%, VSS 1.97%), and ``ir_rails_bad`` fails as it
  must.
* ``liberty_check`` passes at every corner within 2.0 ps on the new late and
  early models, and both bad inputs fail as they must.
* ``keepout_check`` passes (the LEF is open over the keep-out on M1 to M5
  only), and its bad input fails.
* ``pin_check`` fails with 60 misses, because the grown die moved the pins by
  up to 0.13 um against the pin order of route_13 in the integration notes.
  Its bad input fails as it must.

What was not done
-----------------

No ECO was run on the final database for the hold miss or the slew, and the
grid was not rebuilt for the short. Each needs at least the ECO stage again,
and the short the whole flow from the floorplan.
