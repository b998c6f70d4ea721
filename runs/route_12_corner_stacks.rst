Rail stacks out of the pin corners, full sign-off, ECO with edits (route_12)
==========================================================================

route_12 routes route_11's global route again (``make gds``, route stage at 14
threads) with the rail stacks taken out of the die's pin corners. Synthesis to
the global-route stage are route_11's; their stamps did not change. The full
``signoff run`` was made on its final database with the ECO stage's edits off.
route_12e is the same routed database taken through the ECO stage with its
edits on, then the final stage and the GDS, and a run of selected checks.

What changed, and why
---------------------

- **Rail stacks out of the pin corners** (``flow/lib/corner_stacks.tcl``,
  called by ``flow/msc_slice/drt.tcl`` before the router starts). route_09 and
  route_11 left all their violations (2 and 5) on the single-cut rail stacks
  of the VDD strap at x = 100.68 um, 8.6 to 11.3 um below the north edge. The
  north edge's pins reach to x = 106.5 um and the east edge's to
  y = 256.3 um, so the signals of both edges turn in that corner, and the
  stacks of the three straps nearest the east edge (VDD at 100.68 and
  105.48 um, VSS at 103.08 um) each take a track on M3 to M8 at every rail of
  their net there. At each corner where both edges have signal pins within
  15 um of it, the stage takes out the stacks in a box 8 um deep from the east
  or west edge and 15 um from the north or south edge: the north-east and
  south-east corners, 104 VDD and 52 VSS stacks with their M8 pads. The rails
  there stay joined on M2 to the straps further in (VDD at 95.88 um, VSS at
  98.28 um, up to 11.8 um from the east edge); the
  procedure stops the stage if a rail would lose its last stack, and it does
  so on a box over the whole die (tried once by hand on route_11's global
  route database). The change sits in the route stage, not in the power grid
  stage, so that this run could start from route_11's global route; in the
  power grid stage it would rerun the flow from the floorplan.
- **ECO route** (``flow/msc_slice/eco.tcl``). The stage keeps every wire
  but those of the changed nets again (scope ``changed``), and when the router
  stops with DRT-1231 it reads the pins from its own log, takes their nets'
  wires off and routes again, up to 3 routes. The sign-off command's closing
  notes (ASAP7, at 20,000 cells and more) give that remedy. In route_12e the
  router did not stop with DRT-1231, so the retry did not run.

Route stage (14 threads, bound of 30 iterations)
------------------------------------------------

The router took 2 h 44 min (route_11: 3 h 17 min) and peaked at 35.9 GB.
Violations after each iteration:

40,460, 11,925, 10,337, 1,340, 469, 320, 275, 265, 222, 153, 109, 53, 27,
10, 9, 9, 0.

It ended clean after iteration 16 (route_11 at the same point: 17, and 5 at
its bound of 30). Iterations 0 to 3 took 26, 34, 28 and 19 min, iterations 4
to 11 took 4 to 7 min each, and the last five under 3 min each.

ECO stage without edits, final stage
------------------------------------

With ``ECO_EDITS=0`` the stage wrote the routed database unchanged. Its
extraction and the final stage's read -19.3 ps, TNS -41.3 ps, hold -2.6 ps,
12 slew misses. 86,053 cells, SLVT share 1.20%.

Full sign-off (route_12)
------------------------

``make signoff-run JOBS=6`` (``signoff run signoff/msc_slice.toml -j 6 --record
--out build/signoff/full``), 86 min:

**SIGNOFF FAIL**: 21 passed; failed: routing, drc, lvs, clocks; open: ir,
slack, electrical.

- routing (6 of 7 items), drc (3 of 4), lvs (7 of 8) and clocks (16 of 17)
  failed only on the item that checks signoff/pending: their rows there
  described route_11's misses, and on route_12 nothing failed under them
  ("nothing fails under the pending row ...: remove the row"). The command
  reads the pending file when the run starts, so removing the rows during the
  run did not count. Every other item of those checks passed: no routing
  violation, DRC clean in the deck's 60 of 297 windows (48,744 markers in 19
  rules that stock blocks break too are not judged), LVS clean (no LVS deck in
  the kit: metal and vias traced to the cells' pins), and the clock tree's
  slew, skew and port-register items met. A second run of lvs alone
  (``--only lvs,routing,drc``, own output folder, after the rows were
  removed) passed lvs in 380 s; its routing and drc were stopped unfinished
  to free the machine for route_12e.
- **slack** (open, 33 of 36): setup func SS -19.3 ps on 4 of 34,870
  endpoints, 41.3 ps in all, from ``u_tracker.select_onehot[15]`` to
  ``u_sequencer.p3_east`` (route_11: -22.2 ps); hold FF -2.6 ps in func and
  shift on 3 endpoints, from ``u_data_path.station_data[130]`` to
  ``u_data_path.g_slot[1].data[130]``.
- **electrical** (open, 9 of 13): slew over 320 ps on 10 pins at SS and 12 at
  FF, in func and shift (worst ``_073473_/B1``, 325.7 and 331.6 ps); TT,
  capacitance met.
- **ir** (open, 0 of 2): VDD 9.14% (64.0 mV) at
  ``u_return_lines.g_lane[0]``'s macro and VSS 7.45% (52.1 mV) at
  ``u_write_lines.g_lane[2]``'s, against 3%, as route_11 (an estimate, with the
  limits' macro power: pending row msc_slice:ir).
- Passed: lock, size, placement, structure, design, crossings, equiv, bench,
  coverage, grid, parasitics, corners, macros, power, gatesim, mutants (with
  5 survivors listed in its notes), rtl, constrained, sdc, goals.
- Power (an estimate): the run's figure is 170.61 mW, the instance table's
  24.9 mW in cells and 104.7 mW in macros from their Liberty, with the limits'
  macro power added on top.

Worst path of each report (``timing/MODE/CORNER``), slack in ps:

=============  ========  ====================================================
mode, corner   slack     path
=============  ========  ====================================================
func SS setup  -19.3     u_tracker.select_onehot[15] to u_sequencer.p3_east
func SS hold   +11.8     install_data[372] to mem_req_data[372]
func TT setup  +139.8    mem_fill_data[367] (port) to fill_data[367]
func TT hold   +7.2      install_data[372] to mem_req_data[372]
func FF setup  +213.6    mem_fill_data[367] (port) to fill_data[367]
func FF hold   -2.6      u_data_path.station_data[130] to g_slot[1].data[130]
shift SS setup +749.2    snapshot_mispredicts[11] to apb_prdata[11]
shift SS hold  +11.8     as func
shift TT setup +828.7    as SS
shift TT hold  +7.2      as func
shift FF setup +873.5    as SS
shift FF hold  -2.6      as func
=============  ========  ====================================================

Own checks on route_12's final netlist and SPEF (``make -k own-checks``)
-------------------------------------------------------------------------

- ``scan_shift``: PASS, 17 chains, 16,450 flops, 4,352 bits; the broken
  chain fails, as it must.
- ``clock_report``: SS clk insertion 348.4 to 472.4 ps (mean 404.8), register
  skew 124.0 ps; TT clock-pin slew 39.0 ps (met); port registers within
  50 ps of the mean at SS, TT and FF (worst 48.5, 32.9 and 25.3 ps); macro
  clock lead at SS 15.2 to 125.9 ps, 18 of 38 pins outside 35 to 65 ps (the
  one miss).
- ``check_floorplan`` on the final database: keep-out, macros, pins, scan
  flops and chains and layer settings passed; its last item (routing layers,
  every wire of the routed database) had not finished after 1 h 55 min on the
  loaded machine and was stopped, with the own checks after it (bus_plan,
  pin_order, xcheck, known-misses), which have no result on route_12.

ECO with edits (route_12e)
--------------------------

The ECO stage ran on route_12's routed database with ``ECO_EDITS=1``, from a
checkout of this commit in a build folder of its own, with THREADS=4 and the
stage's route at 8 threads (the value that ``eco.tcl`` now pins).

- Extraction before the edits: -19.3 ps, TNS -41.3 ps, hold -2.6 ps, 12
  electrical misses (as sign-off).
- Slew: 2 nets, 2 buffers. Setup, margin 5 ps: 7 endpoints, 8 cells swapped
  to another threshold voltage (the buffer on ``select_onehot[15]``'s QN
  failed, RSZ-0075). Hold, margin 4 ps: 26 endpoints, 26 buffers.
- 36 cells new or resized, 56 nets changed. The stage found no wire on them
  to take off (``eco_unrouted_nets`` 0); which step had removed them was not
  traced.
- The router, with every other wire kept, counted 398 violations after its
  first iteration (29 min), then 10 (29 min), 7, 1 and 1, and 0 after
  iteration 5 (each of those under a minute): clean, with no DRT-1231. The
  stage took 83 min in all and peaked at 35.5 GB.
- After the route, the stage's extraction and the final stage read +1.9 ps,
  TNS 0, hold +3.9 ps, no slew or capacitance miss; 86,081 cells, SLVT share
  1.21%.

Sign-off of route_12e, selected checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/msc_slice.toml -j 8 --only
slack,electrical,lvs,routing,drc,parasitics,structure,equiv,gatesim,crossings``
in that checkout, with the pending rows of slack, electrical, lvs, routing,
drc and clocks taken out, so that any miss of those checks would fail. With
``--only`` it is no sign-off.

- Passed: slack (36 of 36), electrical (13 of 13), lvs (7 of 7), routing
  (6 of 6), drc (3 of 3, the deck's 60 of 297 windows; 48,782 markers in the
  19 rules that are not judged), parasitics, structure, crossings.
- equiv and gatesim ended in errors: the build folder of that checkout had no
  synthesized netlist (``1_synth.v``), which both read. Every gate-level run
  of gatesim passed (11 of its 12 items; the twelfth is the one that reads
  that netlist). A second run with the netlist in place (``--only
  equiv,gatesim``, own output folder) passed both: equiv 6 of 6 (compared
  with scan_en = 0 and test_mode = 0), gatesim 22 of 22.
- Not run on route_12e: clocks, rtl, power, ir, and the checks that do not
  read the layout. The ECO adds no cell to the clock trees.

Worst path of each report, slack in ps:

=============  ========  ====================================================
mode, corner   slack     path
=============  ========  ====================================================
func SS setup  +1.9      u_tracker.select_onehot[15] to u_sequencer.p3_east
func SS hold   +14.4     install_data[296] to mem_req_data[296]
func TT setup  +139.8    mem_fill_data[367] (port) to fill_data[367]
func TT hold   +7.6      read_data[353] to u_data_path.middle_data[353]
func FF setup  +213.6    mem_fill_data[367] (port) to fill_data[367]
func FF hold   +3.9      u_data_path.station_data[136] to g_slot[1].data[136]
shift, setup   +749.2    snapshot_mispredicts[11] to apb_prdata[11] (SS)
shift, hold    as func
=============  ========  ====================================================

Own checks on route_12e: ``make scan_shift`` passes on its final netlist (17
chains, 16,450 flops, 4,352 bits).

The ECO's setup repair gained 21.2 ps on the worst path with threshold-voltage
swaps alone; +1.9 ps is all the margin there is. The flow's default is now
``ECO_EDITS=1`` with the stage's route at 8 threads; route_12e's files were
made by this commit's flow and copied into the block's build folder, whose
stamps then matched (THREADS was 4 for the ECO's edits and 8 for the final
stage; the stamps do not hold the thread count).

Utilization and layout
----------------------

Outline 107.676 x 269.190 um as frozen; 86,053 cells (route_12), 86,081
(route_12e), 13,131.7 and 13,134.8 um2 of standard cells, SLVT share 1.20% and
1.21%. The layout picture is ``msc_slice_route12_final.png`` (route_12e's final
database; the placement is route_11's). The global route wrote no congestion report (no
overflow).
