Global-route repair with margins, port clock nets named apart (route_11)
=====================================================================

route_11 runs the flow again from the hold stage (``make gds``, 8 threads, the
route stage 14). Synthesis, floorplan, placement and the clock tree stage are
route_09's; their stamps did not change.

What changed, and why
---------------------

- **Port clock tree nets** (``flow/lib/clock_ports.tcl``). The hold stage's
  small trees for the input-port registers named each buffer and its output
  net alike (``port_clock_leaf_N``, ``port_clock_root_N``). The final stage
  renamed the 166 nets (run record route_10), but every stage before it, the
  ECO's extraction among them, lost those nets' parasitics. The nets are now
  created as ``port_clock_leaf_N_net`` and ``port_clock_root_N_net``.
- **Margins in the global-route stage's repair** (``flow/msc_slice/grt.tcl``).
  On route_09 the stage ended at -2.6 ps setup and -2.2 ps hold with no slew
  over the limit, and sign-off on the same design (route_10) read -17.2 ps at
  SS, -7.7 ps hold at FF and 23 pins up to 361 ps against the 320 ps slew limit.
  The repair now aims at a setup margin of 15 ps (the 14.6 ps gap), a slew
  margin of 15% (the worst pin was 13% over) and a hold margin of 10 ps. The
  hold repair had reached its 8 ps margin before the stage's incremental
  reroute and lost 10.2 ps in it, so the repair now runs twice, each pass
  followed by its incremental reroute.
- **The route's iteration bound is 30** (``flow/flow.mk``). route_09 ended at
  its bound of 15 with 2 violations, after 28 at iterations 12 and 13; its
  iterations after the tenth took 18 s to 7 min each.

Global route stage
------------------

The first global route is route_09's: no overflow, -32.5 ps, TNS -627.7 ps,
hold -16.8 ps (global-route parasitics, fitted estimates).

=====================  ============  ==========  ==========  ========  ==========
pass                   slew repair   setup       hold        cells     after its
                                     repair      repair                reroute
=====================  ============  ==========  ==========  ========  ==========
1                      56 nets,      199         629         86,041    -1.3 ps,
                       115 buffers   endpoints,  endpoints,            hold 0.4 ps
                                     66 buffers, 110
                                     143 resized buffers
2                      none          6           11          86,053    +15.0 ps,
                                     endpoints,  endpoints,            hold +10.0 ps
                                     26 resized, 11 buffers
                                     1 buffer
=====================  ============  ==========  ==========  ========  ==========

The stage ends at +15.0 ps setup, TNS 0, hold +10.0 ps, no slew, capacitance
or fanout violator. The first global route has no overflow; the two
incremental reroutes print no overflow table and wrote no congestion report,
so the route stage's overflow check reads the first route's figure. Cell area
13,131.7 um2 (route_09: 13,094.8), SLVT share 1.20%. The hold stage took
20 min and this stage 41 min, at 8 threads.

Route stage (14 threads, bound of 30 iterations)
------------------------------------------------

The router took 3 h 17 min (route_09: 2 h 23 min at a bound of 15) and peaked
at 35.5 GB. Violations after each iteration, as the log counts them:

40,504, 12,056, 10,701, 1,712, 672, 560, 497, 460, 341, 331, 272, 197, 86, 67,
45, 17, 17, 17, 14, 14, 12, 12, 5, 5, 5, 5, 5, 5, 5.

It converged more slowly than route_09 from iteration 4 on (route_09: 531,
304, 191, 121, 69, 40), and ended with 5, all against VDD at x = 100.66 to
100.72 um, y = 257.8 to 260.6 um, the same place as route_09's 2:

- Short on M3 with ``net23424``; shorts on M4 with ``response_data[500]``,
  ``_015243_`` and ``_015252_``; metal spacing on M6 with
  ``request_data[505]``.

That place is the rail stacks (VIA23 to VIA89, every rail) under the last M9
VDD strap, 7 um from the east edge, beside the east pins at the north end,
where the request and response bits come in on M4 and M6 and cross the column
of stacks. It is a floorplan matter (``flow/msc_slice/pdn.tcl``), not one that
more iterations solve: from iteration 22 to 30 the count stayed at 5. No
change was made in this run.

ECO stage and final stage
-------------------------

The ECO stage stopped first on its own parser: it read the violations' net
names as a Tcl list, which drops the backslashes of a bus bit's escaped
brackets, and then did not find ``request_data[505]`` in the database. It
now splits the report line on spaces (``flow/msc_slice/eco.tcl``); route_09's
violation nets had no brackets, so this had not shown. With ``ECO_EDITS=0`` the
stage wrote the routed database unchanged. Its extraction, like the final
stage's, reads -22.2 ps, TNS -52.6 ps, hold -2.6 ps and 12 slew and
capacitance misses. The final stage renamed no net (``final_renamed_nets``
0): the port clock nets now carry names of their own. 86,053 cells, SLVT share
1.20%.

Sign-off, selected checks
-------------------------

``signoff run signoff/msc_slice.toml -j 8 --only
slack,electrical,routing,parasitics,rtl,structure,crossings,equiv,power,ir,lvs,gatesim``
and, beside it, ``-j 2 --only clocks,drc`` (own output folders). With
``--only`` it is no sign-off, and no full run was made on route_11.

- Passed: structure (68 s), crossings, equiv (compared with scan_en = 0 and
  test_mode = 0), parasitics (3 of 3), gatesim (22 of 22), power.
- lvs fails: 1 short, VDD to ``_015243_``, ``_015252_`` and ``net23424``, the
  router's shorts. route_09 and route_10 passed, their violations being
  spacing only.
- slack (open), 33 of 36 items: setup func SS -22.2 ps, 4 of 34,870
  endpoints, 52.6 ps in all; hold FF -2.6 ps in func and shift, 3 endpoints,
  5.1 ps in all. SS and TT hold, TT and FF setup met.
- electrical (open): slew over 320 ps on 10 pins at SS, 1 at TT, 12 at FF
  (worst ``_073473_/B1``: 326.1, 320.1 and 331.8 ps); capacitance met.
- rtl passed (6 of 6, 1,121 s).
- ir (open): VDD 9.14% (64.0 mV) at ``u_return_lines.g_lane[0]``'s macro,
  VSS 7.45% (52.1 mV) at ``u_write_lines.g_lane[2]``'s, against 3%, the same
  as route_10 (an estimate, with the limits' macro power; see the pending row
  msc_slice:ir). ``make ir_rails IR_DIR=build/signoff/route11/ir``: 63.96 and
  52.12 mV.
- power passed; its instance table gives 24.9 mW in the cells and 104.7 mW in
  the macros from their Liberty (an estimate), as route_10.
- routing (tile by tile), clocks and drc had not finished when the runs were
  stopped, so they have no verdict on route_11.

Worst path of the clk group in each report (``timing/MODE/CORNER``):

=============  ========  ====================================================
mode, corner   slack     path
=============  ========  ====================================================
func SS setup  -22.2 ps  u_tracker.select_onehot[15] to u_sequencer.p3_east
func SS hold   +11.5 ps  install_data[372] to mem_req_data[372]
func TT setup  +141.9 ps mem_fill_data[367] (port) to fill_data[367]
func TT hold   +6.9 ps   install_data[372] to mem_req_data[372]
func FF setup  +214.7 ps mem_fill_data[367] (port) to fill_data[367]
func FF hold   -2.6 ps   u_data_path.station_data[130] to g_slot[1].data[130]
shift SS hold  +11.5 ps  as func
shift TT hold  +6.9 ps   as func
shift FF hold  -2.6 ps   as func
=============  ========  ====================================================

The setup miss is route_09's path. ``select_onehot[15]``'s QN drives 25.0 fF
with a 312.5 ps slew at SS from an SDFHx1, which the repair may not size up
(``SDF*`` is on the flow's dont-use list), and the global-route estimate read this path 37 ps better than the
extraction (route_09: 14.6 ps). The margin brought the rest of the design clear
(4 endpoints miss, as before) but not this path: the estimate's error on it
grew with the new route. A flop of its own size, or a buffer on its output
placed before routing, would be the fix; neither was tried.

Own checks on the final netlist and SPEF
----------------------------------------

- ``make scan_shift``: PASS, 17 chains, 16,450 flops, 4,352 bits checked.
- ``make clock_report`` (the final SPEF at each corner): SS clk insertion
  348.0 to 471.8 ps (mean 404.3), register skew 123.8 ps; TT clock-pin slew
  43.4 ps (limit 60, met); port registers within 50 ps of the mean at SS, TT
  and FF (worst 49.3, 33.6 and 25.4 ps); macro clock lead at SS 15.2 to
  125.9 ps, 18 of 38 pins outside 35 to 65 ps (route_10: 17), so the report
  ends in a miss.

Utilization and layout
----------------------

Outline 107.676 x 269.190 um as frozen; 86,053 cells, 13,131.7 um2 of standard
cells after the global-route stage (route_09: 13,094.8), SLVT share 1.20%. The
layout picture is ``msc_slice_route11_final.png``. The global route wrote no
congestion report (no overflow).
