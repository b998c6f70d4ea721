# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route11_final.png" width="160" alt="final msc_slice (route_11): write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The RTL is frozen. The flow runs from the RTL to a GDS (`make gds`): clock trees, hold
repair, global and detailed routing, an ECO stage, fill and streaming. The latest full `signoff run` is route_09's
(`runs/route_09_port_clock_trees.rst`): SIGNOFF FAIL with 15 checks passed. Seven of its failures (rtl, structure,
crossings, equiv, power, gatesim and parasitics) came from 166 nets of the hold stage's port clock trees that carry
their buffer's name, so that the final netlist did not read back and their parasitics were not read; the final
stage now renames them (run record route_10). Its other misses: the router's 2 violations (routing, drc), setup
-17.2 ps on 4 endpoints and hold -8.3 ps, 23 slew pins at SS, one port register 0.8 ps over its bar (clocks), and the
IR drop. route_07's full run (23 checks passed) had a clean route but -170.4 ps. The ECO stage with its edits on
has not completed (run record route_10), so the flow's default leaves the routed database unchanged. The latest
route is route_11 (`runs/route_11_grt_margins.rst`), with the port clock nets named apart and the global-route
stage repairing with margins: in a run of selected checks its hold misses by 2.6 ps at FF on 3 endpoints, setup by
22.2 ps on 4, and the router left 5 violations, 4 of them shorts, at the same place as route_09's, so lvs fails
there too; its full `signoff run` has not been made.
`signoff/pending` lists each check that has not passed, with its figure and reason.

## RTL freeze

The RTL is frozen at commit `303d595`, unchanged since, with the outline 107.676 x 269.190 um (28,985 um2). At that
outline the synthesized RTL, 9,486 um2 of cells with scan flops and 4,588 um2 of macros, fills 49.95% of the
28,176 um2 core (floorplan of run place_08). Later RTL changes need a reason from a report, a review or a failing
test. Two such reasons are already open: the two cases in `make known-misses` (see below).

## Targets and results

Figures come from the runs named. Bench, mutant and coverage figures are from the RTL of commit `303d595`;
placement figures are from the run records in `runs/`. Figures that rest on the macros' typical-only views or on
assumed activity are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests per cycle, hit stream at a 128-cycle round trip | at least 1.0 | 1.0 | bench `workload` |
| hit lines per cycle, same stream | at least 1.0 | 1.0 | bench `workload` |
| request accepted to way read issued | at most 7 cycles | 5 | bench `latency` |
| read unit in to reissue out | at most 5 cycles | 4 | bench `latency` |
| read unit in to hit line out | at most 7 cycles | 4 | bench `latency` |
| fill in to line out | at most 6 cycles | 3 | bench `latency` |
| tracker entries | 96 to 160 | 139, the measured occupancy | bench `workload` at 136 to 144 entries |
| outline | 1 : 2.5 at 50% starting utilization | 107.676 x 269.190 um, 49.95% | place_08 |
| setup at SS, func, extracted | met at sign-off | WNS -22.2 ps, 4 endpoints, TNS -52.6 ps; TT and FF met (route_10: -17.2 ps on the same path; route_07, full run on a clean route: -170.4 ps, 689 endpoints) | route_11, `signoff run --only` of selected checks |
| setup at SS, func, global-route parasitics | met at sign-off | WNS +15.0 ps after repair with a 15 ps margin, 37 ps more optimistic than sign-off's extraction on the worst path (route_09: -2.6 ps against -17.2 ps) | route_11, global route stage |
| hold, extracted | met at sign-off | -2.6 ps at FF on 3 endpoints, from `u_data_path.station_data[130]` to `u_data_path.g_slot[1].data[130]`; SS and TT met (route_10: -7.7 ps on 8) | route_11, `signoff run --only` of selected checks |
| slew, extracted | at most 320 ps | 10 pins over at SS, 1 at TT, 12 at FF, worst 331.8 ps (route_10: 23, 2 and 2, worst 361 ps); capacitance met | as above |
| clock-pin slew at TT | at most 60 ps | 43.4 ps, none over (route_07: 53.9 ps) | `make clock_report` on the final database of route_11, extracted |
| port-register spread | within 5% of the period (50 ps) of the mean | none over at SS, TT and FF, worst 49.3 ps at SS (route_07: 176, 158 and 91 of 3,307 over) | as above |
| static IR drop | at most 3% | VDD 9.14%, VSS 7.45%, both at SRAM macros, with 7.5 and 8.5 mW a macro where the specification budgets 2 and 3 (estimate); cells 4.06% and 2.69% (route_07) | route_10 `signoff run --only`, `make ir_rails` |
| SLVT share | at most 28% of cells | 1.2% of 86,053 cells (route_07: 2.4% of 85,502) | route_11, final stage |
| global-route overflow | none before detailed routing | 0 (route_08: 8,184) | route_02, route_04, route_07, route_09 and route_11 (first global route; the incremental reroutes print no figure) |
| detailed-route violations | none | 5 against VDD (4 shorts, 1 spacing) after the bound of 30 iterations, at 5 since iteration 22, at the rail stacks beside the north end of the east pins (route_09: 2 spacing at the same place after 15; route_07: 0 after six) | route_11, route stage |
| DRC and LVS | clean | LVS fails on one short, VDD to three nets, the router's shorts (route_10: passes); DRC not finished on route_11; route_09: 2 markers of rule M4.S.1 at its M4 router violation, in 60 of 297 windows (route_07: both clean) | route_11 `signoff run --only` (LVS), route_09 full `signoff run` (DRC) |
| cells after global routing | about 50,000 (estimate) | 86,053 (route_09: 85,739) | route_11, global route stage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (second draw 27 and 18) | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage`, in CI |

Checks of `signoff` that passed on route_11's final database (`signoff run --only`, a run of selected checks,
no sign-off): structure, crossings, equiv, gatesim (22 gate-level runs of the benches on the final netlist),
parasitics and power; slack and electrical are open and lvs fails (table above); its clocks and drc checks had not
finished when the figures were taken. On route_10's final database rtl and lvs passed and ir was open. The power check's instance table gives
24.9 mW in the cells and 104.7 mW in the macros by their Liberty (an estimate). Checks that passed in route_09's full
run: lock, size, design, placement, coverage, bench, lvs, grid, corners, macros, mutants, exceptions, constrained,
sdc and goals. The kit has no antenna rules. Our own scan shift passes through all 17 chains of route_10's final
netlist (16,450 flops, 4,352 bits checked) and fails on a broken chain; it passes on route_11's too.

## What is open

- route_11's router left 5 violations after its 30 iterations (route_09: 2 after 15), all against VDD at the rail
  stacks under the last M9 VDD strap, 7 um from the east edge, where the north end of the east pins comes in on M4
  and M6; four are shorts, so lvs fails. Moving that column of stacks out of the pins' way is a floorplan change
  not yet made. route_07 routed clean after six. The ECO cannot route them again: the detailed router, started on its own
  routed database, stops with DRT-1231 on two pins that nothing changed (run record route_10).
- The ECO stage with its edits on has not completed: with the other wires kept it stops on the same two pins, and a
  full reroute of the edited design had 308 violations after 12 of its 15 iterations and was stopped (route_10). The
  flow's default is `ECO_EDITS=0`.
- Setup at SS misses by 22.2 ps on 4 endpoints, from `u_tracker.select_onehot[15]` to `u_sequencer.p3_east`, the
  worst path since route_09; the global-route stage's estimate reads it 37 ps better. Hold at FF misses by 2.6 ps
  on 3 endpoints. Slew misses on 10 pins at SS, 1 at TT and 12 at FF (worst 331.8 ps); capacitance is met (route_11).
- Static IR drop is 9.1% on VDD and 7.5% on VSS, worst at SRAM macros, against 3% (route_10, an estimate). The
  check adds the limits' macro power to the 5.5 mW that each macro's Liberty gives, so it draws 7.5 and 8.5 mW a
  macro where the requirements and the specification state 2 and 3 mW: the locked limits misstate the requirement
  there. The 125 cells over 3% stand in the gaps between the 128x64 macros and beside them. Each macro supply
  stripe draws its current through the one two-cut stack under its strap. Three separate stacks there brought the
  macros' estimated drop at placement from 8.7% to 4.3% in a trial; one six-cut stack gave 7.0% and made the global
  route converge slowly, so it was taken out again (route_05).
- 18 of the 38 macro clock pins fall outside the planned 35 to 65 ps lead at SS (route_11, `make clock_report`).
- Two cases break the interface's bounds on the frozen RTL (`make known-misses`): a write miss whose dirty victim
  was already accepted east waits for the east register (1,539 cycles against 316), and a lone reader behind a
  channel queue is never held back (1,187 cycles against 360). The RTL or the interface must change.
- The placer does not follow the bus plan's stations (bus plan, Measured figures).

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan check and its bad-input case |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` lets the router run iterations 0 to N (default 30; it stops earlier when the route is clean); `make eco` (default `ECO_EDITS=0`) writes the routed database unchanged; `make eco ECO_EDITS=1` repairs setup, slew and hold against the kit's extraction and routes the edited design again, which has not yet completed (run record route_10) |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, our own checks (`make own-checks`) and the full `signoff run`, which writes its figures to `runs/signoff.csv` |
| `make views` | GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC per mode, with a manifest |
| `make early` | constraints and taps on the placed database |
| `make check_floorplan` | our own floorplan and scan check (`CHECK_ODB` names another database) |
| `make scan_shift`, `make scan_shift_bad` | our own scan shift through all 17 chains of the final netlist, and a broken chain that must fail |
| `make clock_report`, `make clock_report_bad` | our own clock figures per corner: insertion, skew, clock-pin slew, macro lead, port-register spread |
| `make bus_plan`, `make pin_order` | the bus plan's measured figures and the pin order of each edge |
| `make place_checks` | macros legal and every supply pin on its net, on the placed database |
| `make xcheck` | our own four-state reset check in Icarus |
| `make known-misses` | tests that fail on the frozen RTL and are listed as misses; each must still fail |
| `make place_ir`, `make power_sources` | the static IR estimate on the placed database, and the feed points that sign-off reads |
| `make image IMAGE_STAGE=...` | the layout picture of a stage |
| `make model` | the Murphi models of the ordering protocol (outside CI) |

The project needs these installed tools: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

The documents are in `doc/`: the specification, the interface, the microarchitecture, the bus plan, the protocol
models, verification, the design review and the integration notes. The run table is `runs/runs.csv`.
