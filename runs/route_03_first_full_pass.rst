First full pass: the router's first iteration, GDS, hand-off views and sign-off
==============================================================================

This run takes route_02's globally routed database (``5_1_grt.odb``, unchanged)
through the route stage with the iteration bound of 0, the ECO stage, fill,
the GDS, the hand-off views, our own checks and the first full sign-off run.
The route stage is that of commit 97d84fe. The other stages, the views and the
checks are those of commit 6b46217, apart from the fixes to our own checks that
followed the run (below). The design is routed but not clean, so the pass is
dirty by intent: it gives every check a figure.

Detailed routing
----------------

With ``ROUTE_END_ITERATION=0`` the router ran its first iteration alone and
wrote the database. The stage took 1 h 40 min at 14 threads (pin access
7 min, iteration 0 1 h 33 min), with a peak of 32 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 42229.
    [INFO DRT-0267] cpu time = 18:52:09, elapsed time = 01:32:48, memory = 28763.14 (MB), peak = 32193.95 (MB)
    Total wire length = 1230895 um.
    Total number of vias = 1099461.
    metric route_violations             38960

The counts per layer and type equal route_02's to the unit, so the router
repeats exactly at 14 threads. The violation file lists 38,960, because the
router writes at most 10,000 of a type (eolKeepOut had 13,262 and Recheck
10,007). The stage's ``route_violations`` metric counts that file and so reads
low; the figure to quote is DRT-0199's. ``scripts/route_violations.py`` maps
the file in 5 um bins (a sample where a type is capped):

.. code-block:: text

    type                 M1     M2     M3     M4     M5     M6     M7     V1     V2     V3     V4     V5     V6   total
    Cut Short             0      0      0      0      0      0      0      1     78     21    161     10      5     276
    Lef58CutSpacingT      0      0      0      0      0      0      0      0      0    460   1444     83    119    2106
    Lef58EolKeepOut       0   6202   1147   1658    850     89     54      0      0      0      0      0      0   10000
    Lef58SpacingEndO      0   1239    459    483    226     34     15      0      0      0      0      0      0    2456
    Metal Spacing       329    711   1961   1988   1257    522     83      0      0      0      0      0      0    6851
    Recheck              11   4342   3092   1757    529    127    142      0      0      0      0      0      0   10000
    Short                 0   1935   1151   2356   1252    462    115      0      0      0      0      0      0    7271

    densest bins (x, y of the lower left corner in um: violations)
        35.0   95.0: 245
        40.0  170.0: 218
        35.0  100.0: 210
        20.0  155.0: 190

The placement picture of the final database is ``runs/msc_slice_final.png``
(``make image IMAGE_STAGE=6_final``). Fill cells are drawn as logic, in light blue.

Every bin of the die has some. Two bands hold the most, both in the western
two thirds of the middle band: y 95 to 110 um, just north-west of the
keep-out, and y 155 to 200 um, below the return-line macros. The tracker's entries fill both: of the flops west of x = 65 um, 645 of 671
in the first band and 1,244 of 1,272 in the second belong to ``u_tracker``.
The bands are not denser in cells than the rest. Binned the same way, cells
cover 61% and 53% of the bins there and 55% of all occupied bins, with 494
and 542 pins a bin against 478, while the violations run at 98 and 75 a bin
against 38. So the cause lies in the wiring through the tracker rather than in
cell density, and padding cells there would not remove it. Of the 398 signal
nets with the most violations in the bands, 214 span 50 um or more (half
perimeter) and 114 have ten loads or more. They are long nets that cross the
tracker, such as return-line SRAM outputs that span 162 um and buffered
selects of about 60 loads that span 190 um. The densest tenth of the bins holds 30% of the violations, so
the crowding is broad.

ECO, fill and GDS
-----------------

The ECO stage read the routed database with the kit's extraction and changed
nothing, because the route has more than 1,000 violations:

.. code-block:: text

    metric eco_start_wns_ps             -123.9
    metric eco_start_tns_ps             -16825.3
    metric eco_start_hold_wns_ps        -14.8
    metric eco_route_violations_before  38960
    metric eco_start_electrical_misses  313
    metric eco_changed_nets             0

The final stage placed 292,095 fill cells and extracted 93,551 nets. The GDS
streamed in 1 min (145 MB). The stream joined short M2 segments with warnings
("Joining path ... because of short-edged begin or end segments"), and sign-off
then misses 42 wires and vias of the database in the GDS. Setup is worse than
at global route (-70.4 ps) because the extracted wires include the router's
detours and shorts. The worst path is still the select from
``u_sequencer.p2_step[1]`` into ``response_data``.

Sign-off
--------

``make signoff-run JOBS=10`` ran ``signoff run signoff/msc_slice.toml`` in
full on the final database and GDS, with ``--record``, in 2 h 4 min (the
routing check alone took 2 h 3 min from the run's start, and the SDC audit of
each mode at SS 75 and 81 min on one thread). The testbench files were edited while
the run started, to add the ``hitstream`` phase of commit 6b46217. The
function checks of this run may have read them part way, and CI runs them
again on the landed commit.

.. code-block:: text

    SIGNOFF FAIL msc_slice (not signed off): 15 passed; failed: antenna, power, corners, parasitics, sdc,
    constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels, faults

Every check under "failed" failed only because its row in signoff/pending had
nothing left to hold: they pass, and the rows are gone. The run wrote its 21
main figures to ``runs/signoff.csv``.

.. csv-table::
   :header: "Check", "Result", "Figure"
   :widths: 14, 10, 60

   "lock, size, structure, design, placement, coverage, bench, crossings, equiv, grid, gatesim, macros, mutants, rtl, goals", "pass", "gate-level runs of every bench run on the final netlist pass, and so does the equivalence check on it"
   "antenna, corners, parasitics, sdc, constrained, exceptions", "pass", "the kit has no antenna rules; one set of RC rules serves every corner; 14 exceptions cover 208 endpoints"
   power, "pass", "170.9 mW over the workload, 145.7 mW of it in the SRAM macros as their Liberty states it (an estimate), leakage 2.6 mW"
   routing, "open", "sign-off's checker finds 57,897 violations (the router counted 42,229); 4 of 52 items pass, among them opens and the top layers"
   lvs, "open", "1,621 shorts (one joins VDD and VSS), 42 wires or vias of the database missing from the GDS; the kit has no LVS deck, so only metal and vias are traced"
   drc, "open", "26,295 markers, 2 of 27 items pass, on 60 of 297 windows; M3.S.6 1,403, M4.AUX.3 812, M4.S.1 534, M2.S.6 279 and others; 37,339 markers in 21 rules that stock blocks break too are not judged"
   slack, "open", "func SS setup -123.9 ps, 595 of 34,883 endpoints, TNS -16.8 ns; func TT and FF setup +100.9 and +179.3 ps; func and shift FF hold -4.4 ps (one scan link); shift setup -5.10 ns at SS on rst_n into the APB side's synchronizer (below)"
   clocks, "open", "TT clock-pin slew 72.7 ps, 37 of 16,450 pins over 60; port registers over 50 ps from the mean: 722 of 3,303 at SS, 175 at TT, 126 at FF; insertion 412 ps at SS"
   electrical, "open", "func SS slew 291 pins over 320 ps (worst 489 ps), capacitance 12 pins over 23.04 fF (worst 30.6 fF); TT and FF 60 and 63 slew pins"
   ir, "open", "VDD 9.16% (64.1 mV) and VSS 7.71% (53.9 mV), both at SRAM macros, against 3%"

The shift-mode setup miss comes from our constraints. In shift the tester
launches ``rst_n`` 5 ns after the clk edge, like every clk input, and the 1 ns
bound on the crossing into the APB side's synchronizer of the core reset level
then counts those 5 ns too. A bound of 6 ns from the port was tried in
``flow/msc_slice/shift.sdc``. The early sign-off run of a CI trial rejected it
(``limits/shift: set_max_delay: 6 (at most 1)``), because the specification
caps every maximum delay at 1 ns, so it was taken out again. Launching
``rst_n`` at the clk edge with a 1 ns bound on every path from it, as the
functional mode does, was timed by a run of the slack check alone on this
database: shift setup then missed by 56 ps on 60 endpoints through the reset
tree, and hold by 362 ps on about 900, because the port was then timed from
the clock's edge ahead of its tree and this mode has no false hold path from
it. Neither version went in, and the miss stays open.

Own checks
----------

.. csv-table::
   :header: "Check", "Result", "Figure"
   :widths: 18, 10, 60

   "``make scan_shift``", "pass", "17 chains, 16,450 flops, 4,352 bits of the final netlist"
   "``make scan_shift_bad``", "pass after a fix", "the broken chain fails; the first attempt failed for the wrong reason (below)"
   "``make clock_report``", "miss", "TT clock-pin slew worst 72.7 ps, 37 pins over 60; port registers over 50 ps from the mean: 722 at SS, 175 at TT, 126 at FF; SS macro clock lead 21.8 to 98.3 ps, 14 of 38 pins outside 35 to 65"
   "``make clock_report_bad``", "pass", "fails on a 1 ps bound, as it must"
   "``make bus_plan``", "figures", "stations not where the bus plan puts them (integration notes); worst step slack 127.8 ps"
   "``make pin_order``", "figures", "unchanged from the placed design"
   "``make check_floorplan``", "pass after a fix", "every item passes on the final database, routing layers included (2,108 straps on M8 and M9, no signal wire above M7); the first attempt reported flops not clocked by clk, because the chain check's clock trace stopped after 16 cells and the final clock path is longer, so it now uses the tree's own trace; the check takes about 30 min on a routed database"
   "``make views``", "built", "GDS, LEF, netlists, SPEF per corner, Liberty SS, TT and FF in a session each (4 to 5 min), SDC per mode"

``make scan_shift_bad`` first failed in ``own-checks``: the broken netlist lay
in the folder that the shift script empties before it starts, so the script
removed its own input and the log that the target then reads. The bad case
now runs in a folder of its own. ``own-checks`` also stopped at that first
failure and left the rest unrun, so it now runs every check and fails at the
end if any failed.

=========================  ==========  ========  =========  ==========  ===========  ==========
stage                      cells       WNS (ps)  TNS (ns)   hold (ps)   overflow     violations
=========================  ==========  ========  =========  ==========  ===========  ==========
global route (GRT RC)      90,923      -70.4     -1.74      0.7         0            not run
detailed route, iter. 0    90,923      not run   not run    not run     -            42,229
final (sign-off, extr.)    90,923      -123.9    -16.8      -4.4        -            42,229
=========================  ==========  ========  =========  ==========  ===========  ==========

The flow's own final report read hold -14.8 ps, on input ports such as
``mem_fill_tag``, with both corners loaded in one session. Sign-off times one
corner at a time and reads -4.4 ps, and its figure is the one in the table.
The Liberty views differ by corner as they should: the clock-to-output of
``mesh_rsp_valid`` reads 610, 444 and 350 ps at SS, TT and FF for its
smallest input slew and load.

What failed or went unchecked
-----------------------------

- The route is not clean, so the DRC, LVS, slack and IR figures describe a
  dirty layout. The ECO stage did not run its repair.
- The IR drop is read at the SRAM macros, whose power is only what their
  Liberty states. The placed estimate (3.77% on VDD at the cells) did not look
  at the macros.
- Parasitics are the same file for every corner, as the kit has one set of
  extraction rules.
