Rebuild from a clean checkout, full sign-off (route_13)
======================================================

route_13 is the flow of commit 4aa282a run from an empty build folder on a
new machine (``make gds``, THREADS=8; the route stage pins 14 threads and the
ECO stage's route 8), then the parts of ``make signoff`` run side by side:
``make signoff-run JOBS=8``, ``make views``, ``make -k own-checks`` and
``make ir_rails``. Nothing in the flow changed since route_12e, which was built
stage by stage across several runs with the ECO's edits at THREADS=4. The
question was whether the committed files alone give the same design, and
whether the full sign-off on it leaves anything open besides the IR drop.

They give the same design. Every stage's figures match route_11, route_12 and
route_12e, and the full run reads SIGNOFF OPEN with 27 checks passed and the
IR drop as the one open check.

Stages
------

The whole flow took 2 h 37 min with formal proofs on up to four cores beside
it. The route stage alone took 2 h 44 min in route_12, beside other jobs, and 67 min here.

=========================  ========  =========================================
stage                      time      figures (the same as the earlier run)
=========================  ========  =========================================
synthesis, floorplan       1.4 min   69,073 cells; 49.95% start utilization
placement                  3.2 min   75,811 cells, +1.4 ps (route_08)
clock tree, hold           17 min    85,303 cells after the tree
global route               24 min    86,053 cells, +15.0 ps, hold +10.0 ps,
                                     no overflow (route_11)
detailed route             67 min    40,460 ... 9, 9, 0 violations, clean
                                     after iteration 16 (route_12)
ECO, edits on              40 min    36 cells new or resized, 56 nets; route
                                     398, 10, 7, 1, 1, 0 (route_12e)
final, GDS                 3.5 min   86,081 cells, +1.9 ps, hold +3.9 ps,
                                     SLVT 1.21% (route_12e)
=========================  ========  =========================================

The router's violation counts after each iteration were the same as route_12's
at every iteration, at 14 threads, and it peaked at 35.7 GB. ``make image
IMAGE_STAGE=6_final`` wrote a picture byte for byte equal to
``msc_slice_route12_final.png``, which stays the layout picture.

Global route congestion, after repair (no overflow on any layer)::

    Layer   Resource   Demand    Usage (%)
    M2      399714     220955    55.28%
    M3      783121     535271    68.35%
    M4      708624     300332    42.38%
    M5      782097     497320    63.59%
    M6      678412     172458    25.42%
    M7      681598     373223    54.76%
    Total   4033566    2099559   52.05%

Full sign-off
-------------

``make signoff-run JOBS=8`` (``signoff run signoff/msc_slice.toml -j 8
--record --out build/signoff/full``), 45 min 51 s:

**SIGNOFF OPEN msc_slice (not signed off): 27 passed; open: ir.** Not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults, record.

- Passed: lock, size, structure, placement, coverage, design, bench,
  crossings, equiv (6 of 6, compared with scan_en = 0 and test_mode = 0),
  grid, lvs (7 of 7, metal and vias traced to the cells' pins, since the kit
  has no LVS deck), parasitics, electrical (13 of 13), corners, slack (36 of
  36), power, macros, gatesim (22 of 22), drc (3 of 3 in the deck's 60 of 297
  windows; 48,782 markers in the 19 rules that are not judged), routing (6 of
  6), mutants (with survivors 15, 17, 91, 92 and 95), rtl, constrained,
  exceptions, clocks (16 of 16), sdc, goals.
- **ir** (open, 0 of 2): VDD 9.14% (64.0 mV) at ``u_return_lines.g_lane[0]``'s
  macro and VSS 7.45% (52.1 mV) at ``u_write_lines.g_lane[2]``'s, against
  3%, as route_12. The figure is an estimate, and the check draws the limits'
  macro power on top of the macros' Liberty power (pending row
  msc_slice:ir).
- Two more draws of DRC windows on the same GDS (``signoff run ... --only
  drc --seed 1`` and ``--seed 2``, each with its own output folder, 60 windows
  each, about 15 min) passed as well, with 53,566 and 49,148 markers in the
  rules that are not judged. How far the three draws overlap was not measured.
- Power (an estimate): 170.61 mW by the run, of which the instance table gives
  24.95 mW in the cells and 104.66 mW in the macros by their Liberty, and the
  limits add 41 mW of macro power.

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
shift SS setup +749.2    snapshot_mispredicts[11] to apb_prdata[11]
shift TT setup +828.7    as SS
shift FF setup +873.5    as SS
shift hold     as func
=============  ========  ====================================================

Hand-off views and own checks
-----------------------------

``make views`` wrote the GDS, LEF abstract, netlists, SPEF, Liberty per corner
(one corner to a session) and the SDC of each mode in 11 min 51 s.

- ``scan_shift``: PASS, 17 chains, 16,450 flops, 4,352 bits; the broken
  chain fails, as it must.
- ``clock_report``: as route_12. SS clk insertion 348.4 to 472.4 ps (mean
  404.8), register skew 124.0 ps; TT clock-pin slew 39.0 ps; port registers
  within 50 ps of the mean at every corner (worst 48.5, 32.9 and 25.3 ps at
  SS, TT and FF); macro clock lead at SS 15.2 to 125.8 ps, mean 54.0 ps, with
  18 of 38 pins outside 35 to 65 ps (MISS). The 1 ps bad case fails, as it
  must.
- ``bus_plan``: measured for the first time since route_07 (bus plan,
  Measured figures). The hit path's two stations are 250 um apart on average
  against the planned 140; the tightest bus step is the fill input, +33.4 ps.
- ``pin_order``: the same tables as in the integration notes, section Pin order
  as built.
- ``xcheck`` passes and ``xcheck-bad`` fails, as it must; ``known-misses``:
  both cases still fail, as listed.
- ``ir_rails``: VDD 63.96 mV (9.14%), VSS 52.12 mV (7.45%), the same as the
  sign-off check.
- ``check_floorplan`` on the final database: keep-out, macros, pins, scan
  flops and chains and layer settings pass. Its last item (routing layers),
  which decodes every signal wire, had not finished after about 2 h 15 min and
  was stopped, so it has no result on route_13.
  ``check_floorplan_bad`` fails on the wrong aspect, as it must.
- ``ir_rails_bad`` fails on the drop over the limit, as it must.

Later checks of the views
-------------------------

Three own checks were written after the run and run on its views and final
database as they stand, with 2 threads.

- ``liberty_check`` (bound 2 ps): fails at every corner, on the outputs
  alone. Every setup and hold arc of the three models equals the block's own
  timing to 0.01 ps. Every clock-to-output arc is early, because the model
  leaves out the wire from the last buffer to the pin:

  ::

      INFO SS output: 3406 arcs, mean difference 4.28 ps, largest -14.57 ps at chan_cmd_wdata[100] rise
      liberty_check SS: 2853 misses, bound 2.0 ps
      INFO TT output: 3406 arcs, mean difference 3.16 ps, largest -10.11 ps at chan_cmd_wdata[100] rise
      liberty_check TT: 2590 misses, bound 2.0 ps
      INFO FF output: 3406 arcs, mean difference 2.55 ps, largest -7.57 ps at chan_cmd_wdata[100] rise
      liberty_check FF: 2227 misses, bound 2.0 ps

  The corners took 69, 69 and 74 s. ``liberty_check_bad`` (one setup arc
  moved by 10 ps) fails on that arc, as it must, in 67 s.
- ``pin_check``: the LEF's 3,500 signal pins, the netlist's ports and the
  pin order in the integration notes agree. ``pin_check_bad`` (two east pins
  traded) fails on their order, as it must.
- ``cell_census``: 86,081 cells, of which 16,450 flops (8,105 in the
  tracker), 7,169 hold buffers and 2,836 clock tree buffers (specification,
  section Size).

``clock_report`` had also given the insertion at TT and FF, which the
integration notes now quote: ``clk`` 253.3 to 348.5 ps (mean 296.7) at TT
and 200.2 to 280.6 ps (mean 237.0) at FF.

Utilization
-----------

Outline 107.676 x 269.190 um as frozen, 86,081 cells with 13,134.8 um2 of
standard cells at the final stage, SLVT share 1.21%.

What was not checked
--------------------

The routing-layers item of ``check_floorplan`` (see above). The proof of mutant
17 ran beside this run and stopped undecided at its 100 min time-out
(verification, Mutant proofs).

The GDS, the final database and the SPEF could not be compared byte for byte
with route_12e's, whose files were lost with the old machine. The equality
rests on the stage figures above and on the layout picture.

IR drop at the current limits (route_13ir)
------------------------------------------

The limits no longer add a macro power of their own, so the ir and power checks
take each macro's power from its Liberty alone. On route_13's final database,
``signoff run signoff/msc_slice.toml -j 4 --only lock,ir,power`` (9 min 39 s)
read:

.. code-block:: text

    PASS  power        4 of 4 items passed, 325 s
    OPEN  ir           0 of 2 items passed, 575 s
            fail drop/VSS: 5.4853 % (at most 3), 38.4 mV at u_write_lines.g_lane[2].u_sram.u_macro (31.666, 37.68)
            fail drop/VDD: 6.751 % (at most 3), 47.3 mV at u_return_lines.g_lane[0].u_sram.u_macro (5.26, 231.312)
    figures: power_mw=129.61

.. csv-table::
   :header: "Figure", "Earlier limits (full run)", "Current limits"

   "VDD drop", "9.14% (64.0 mV)", "6.75% (47.3 mV)"
   "VSS drop", "7.45% (52.1 mV)", "5.49% (38.4 mV)"
   "power", "170.61 mW", "129.61 mW"

The worst points stay at the same two macros. The grid is unchanged, so the
drop is still over 3% at the Liberty's macro power (estimate).

Floorplan check with the new routing-layers items
-------------------------------------------------

The routing-layers item of ``check_floorplan`` now reads the routing settings,
the layers that the database records, the keep-out's obstruction layers and the
supply wires, and leaves the routed signal wires to the sign-off routing check.
On route_13's final database (``CHECK_ODB=build/msc_slice/6_final.odb make
check_floorplan``) it took 17.3 s and every item passed. The supply wires
counted by layer were M1 1,712, M2 1,712, M6 1,454, M8 13,399 and M9 88.
