ECO with its edits on, and a full reroute (route_10)
====================================================

route_10 is route_09's routed database (``5_2_route.odb``, unchanged) taken
through the ECO stage with its edits on (``ECO_EDITS=1``, the default), then the
final stage and the GDS. Synthesis to detailed route are route_09's.

ECO extraction
--------------

The ECO stage extracts the routed database in a session of its own
(``flow/msc_slice/extract.tcl``). On route_09 it read -53.1 ps where the final
stage and sign-off read -17.2 ps. The database carries the via resistances that
the estimate stages set (``flow/msc_slice/rc_fitted.tcl``: V1 30.2 Ohm, fitted
and scaled up for the global route), and the extraction session kept them; the
final stage sources the kit's ``setRC.tcl`` (V1 17.2 Ohm) before it extracts.
One net on the worst path had 181 resistors and 6,289 Ohm in all in the ECO's
SPEF, and 125 and 4,357 Ohm in the final stage's. ``extract.tcl`` now reads one
Liberty file (for the command units) and the kit's ``setRC.tcl``. The ECO's
starting figures are then sign-off's: WNS -17.2 ps, TNS -31.6 ps, hold -8.3 ps,
23 slew misses (before: -53.1 ps, -16.7 ps and 282).

ECO edits (4 threads)
---------------------

- Slew: 10 nets with slew misses, 10 buffers.
- Setup, with a margin of 5 ps: 8 endpoints, 8 cells resized (6 to another
  threshold voltage, 2 up), WNS +5.1 ps in the stage's estimate.
- Hold, with a margin of 4 ps and LVT hold buffers: 177 endpoints, 178
  buffers, hold +4.0 ps in the stage's estimate.
- 196 cells new or resized, legalised with every other cell locked; 381 nets
  changed (the two nets of the route stage's violations among them).

The first ECO route kept every wire but those of the 381 nets. It stopped in
its first iteration, at about 90% of the die, with DRT-1231 ("Pin ... does not
have access point") on ``u_tracker.entry_hash[2110]/D`` and on a return-line
macro's ``wdata_in[38]``. ``flow/trials/eco_probe.tcl`` stopped a copy of the
stage before its route and described both pins: each is on a net that the ECO
had not touched (wires kept), with no new cell within 1 um. The router's pin
access runs again in the ECO on the routed design, and the pins' access points
may differ from the route stage's; this was not shown. With
``detailed_route -no_pin_access`` the router stopped on the new cells, which
have none. The stage's route scope is now ``all``: after the edits every
signal wire comes off, and the router routes the edited design again from its
guides (the global router's for the changed nets, and the route stage's saved
guides for the rest).

Full reroute (14 threads, bound of 15 iterations)
-------------------------------------------------

=========  ==========  ==========  =========================
iteration  route_10    time        route_09's route stage
=========  ==========  ==========  =========================
0          40,341      29 min 16 s 39,801
1          11,744      31 min 10 s 11,567
2          10,008      24 min 06 s 10,516
3          1,511       18 min 45 s 1,346
4          810         10 min 12 s 531
5          652         7 min 37 s  304
6          563         6 min 16 s  191
7          433         6 min 23 s  121
8          403         8 min 52 s  69
9          387         7 min 23 s  40
10         380         9 min 41 s  29
11         308         13 min 46 s 28
=========  ==========  ==========  =========================

The saved guides did not help the router: its first iteration counted more
violations than the route stage's from the global route's guides, and from
iteration 4 on it converged more slowly. From iteration 5 the router's CPU time
was little more than its elapsed time, so the violations left sat in a few
places, each worked by one thread. The session peaked at 38.5 GB. The run was
stopped in iteration 12, after 2 h 53 min of routing, with 308 violations: the
remaining three iterations would not have reached route_09's 2, and the session
needed the time for the run below. Where the violations lay was not
read, since the router writes its report only at the end. No ECO database,
final stage or sign-off came of it.

The ECO's timing figures after the edits are the stage's estimates before any
route, so this run gives no measured gain.

The violations' nets alone, without edits
------------------------------------------

The stage was then changed to route again, with its edits off, only the two
nets of the route stage's violations (``net30803`` and
``clknet_leaf_20_u_mesh_port.response_gated_clk``), every other wire kept
(14 threads). The router's first iteration counted 2 violations at 30% of the
die, 25 at 60% and 27 at 80%, in places where no wire had been taken off, and
stopped at about 90% with the same DRT-1231 on the same two pins,
``u_tracker.entry_hash[2110]/D`` and ``wdata_in[38]`` of
``u_return_lines.g_lane[5].u_sram.u_macro``. So the error does not come from
the ECO's edits: the detailed router, started again on its own routed
database in a new session, cannot complete on it. Why it finds no access point
on these two pins was not found.

Final database with the renamed nets (``make gds``, 4 threads)
-------------------------------------------------------------

With ``ECO_EDITS=0`` the ECO stage wrote route_09's routed database unchanged
(start and end: -17.2 ps, TNS -31.6 ps, hold -8.3 ps, 23 electrical misses,
all now from the kit's via resistances). The final stage renamed the 166 nets
of the port clock trees (``flow/lib/names.tcl``) and read -17.2 ps, TNS
-31.6 ps and hold -7.7 ps on its own extraction (route_09's final stage:
-8.3 ps, without those nets' parasitics). Placement and wires are route_09's,
and the layout picture is the same as route_09's
(``msc_slice_route09_final.png``).

Sign-off, selected checks
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/msc_slice.toml -j 10 --only
parasitics,rtl,structure,crossings,equiv,slack,electrical,clocks,power,ir,lvs,gatesim``.
With ``--only`` it is no sign-off. Routing and drc were not run again: the
route is route_09's, whose full run found the 2 router violations and the 2
M4.S.1 markers.

- Passed: structure (68 s), crossings, equiv, lvs, gatesim (22 of 22),
  parasitics (3 of 3), power and rtl (947 s). In route_09's full run these
  ended in errors or failed on the names.
- **slack** (open, 33 of 36): setup at SS, func, -17.2 ps on 4 of 34,870
  endpoints (TNS -31.6 ps), from ``u_tracker.select_onehot[15]`` to
  ``u_sequencer.p3_east``; hold -7.7 ps at FF on 8 endpoints, from
  ``install_data[3]`` to ``mem_req_data[3]``, in func and shift. Hold at SS
  and TT now passes. route_09's misses from ``read_data`` (launched from a
  port clock tree) to ``middle_data`` were read without the port trees'
  wires.
- **electrical** (open, 7 of 13): 23 slew pins at SS, 2 at TT and FF, as on
  route_09.
- Power: the check's instance table gives 24.9 mW in the cells and 104.7 mW in
  the macros by their Liberty (an estimate; the limits' macro power is not in
  that table).
- **ir** (open, 0 of 2, 1,201 s): VDD 9.14% (64.0 mV) at
  ``u_return_lines.g_lane[0].u_sram.u_macro`` and VSS 7.45% (52.1 mV) at
  ``u_write_lines.g_lane[2].u_sram.u_macro``, against 3% (an estimate; the
  macro power that the check draws is in the pending row msc_slice:ir).
  ``make ir_rails`` on the same run reads 63.95 and 52.12 mV.
- clocks: not finished when the session landed (in route_09's full run it was the
  last check to finish, after 86 min); the own clock report below stands in for its port-register figures.

Own checks
~~~~~~~~~~

- ``make scan_shift``: PASS, 17 chains, 16,450 flops, 4,352 bits checked, on
  the final netlist (the simulation took 212 s).
- ``make clock_report`` with the final SPEF at every corner: port registers
  within the bar at SS, TT and FF (worst 49.3, 33.5 and 25.2 ps from the mean);
  clock-pin slew at TT 39.9 ps; clk insertion at SS 347.6 to 473.9 ps (mean
  403.9), register skew 126.3 ps; macro clock lead at SS 15.2 to 125.8 ps, 17
  of 38 pins outside 35 to 65 ps (the one miss).

Conclusion
----------

The ECO does not yet route. With wires kept, the router stops on two pins that
nothing changed (DRT-1231), with or without edits; a full reroute takes longer
than the route stage and converges worse. The flow's default is now
``ECO_EDITS=0``, in which the stage writes the routed database unchanged, as
for route_09. The setup, hold and slew misses, and the two route violations,
are left to the stages before the ECO.
