# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route12_final.png" width="160" alt="final msc_slice (route_12e and route_13): write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The RTL is frozen. The flow runs from the RTL to a GDS (`make gds`): clock trees, hold
repair, global and detailed routing, an ECO stage, fill and streaming. Run route_13 built it from an empty build
folder in 2 h 37 min, with the same figures at every stage as the runs it had been built in before, and its full
`signoff run` reads SIGNOFF OPEN: 27 checks passed, and the static IR drop is the one check open
(`runs/route_13_rebuild.rst`). The IR drop (9.14% against 3%) is an estimate whose macro power the locked limits
misstate. `signoff/pending` lists each check that has not passed, with its figure and reason.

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
| setup at SS, func, extracted | met at sign-off | +1.9 ps, none missing; TT and FF met (route_12 before the ECO's edits: -19.3 ps on 4 endpoints, TNS -41.3 ps; route_07, full run on a clean route: -170.4 ps) | route_13 full `signoff run` (route_12e the same in selected checks); route_12 full `signoff run` |
| setup at SS, func, global-route parasitics | met at sign-off | WNS +15.0 ps after repair with a 15 ps margin, 34 ps more optimistic than sign-off's extraction of route_12 before the ECO (route_11: 37 ps; route_09: -2.6 ps against -17.2 ps) | route_11 and route_13, global route stage |
| hold, extracted | met at sign-off | +3.9 ps at FF, +7.6 ps at TT, +14.4 ps at SS (route_12 before the ECO's edits: -2.6 ps at FF on 3 endpoints) | as above |
| slew, extracted | at most 320 ps | none over; capacitance met (route_12 before the ECO's edits: 10 pins over at SS, 12 at FF, worst 331.6 ps) | as above |
| clock-pin slew at TT | at most 60 ps | 39.0 ps, none over (route_07: 53.9 ps) | `make clock_report` on the final database of route_13, extracted (route_12 the same); the clocks check of route_13's full run |
| port-register spread | within 5% of the period (50 ps) of the mean | none over at SS, TT and FF, worst 48.5 ps at SS (route_07: 176, 158 and 91 of 3,307 over) | as above |
| static IR drop | at most 3% | VDD 9.14%, VSS 7.45%, both at SRAM macros, with 7.5 and 8.5 mW a macro where the specification budgets 2 and 3 (estimate); cells 4.06% and 2.69% (route_07) | route_13 full `signoff run` (route_12 the same), `make ir_rails` |
| SLVT share | at most 28% of cells | 1.21% of 86,081 cells (route_07: 2.4% of 85,502) | route_12e and route_13, final stage |
| global-route overflow | none before detailed routing | 0 (route_08: 8,184) | route_02, route_04, route_07, route_09, route_11 and route_13 (first global route; the incremental reroutes print no figure) |
| detailed-route violations | none | 0 after 16 iterations, with the rail stacks taken out of the pin corners (route_11: 5 against VDD at the north-east corner after 30); the ECO's route of route_12e: 0 after 6 | route_12 and route_13, route stage; route_12e and route_13, ECO stage |
| DRC and LVS | clean | DRC clean in the deck's 60 of 297 windows (48,782 markers in 19 rules that are not judged), and in two more draws of 60 (`--seed 1` and `--seed 2`); LVS clean, the routing check clean | route_13 full `signoff run`; route_13 `signoff run --only drc --seed N` |
| cells after global routing | about 50,000 (estimate) | 86,053, and 86,081 after the ECO (route_09: 85,739) | route_11 and route_13 global route stage, route_12e and route_13 final stage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (second draw 27 and 18); the ten survivors are answered in the verification document, section Mutants | `make mutants`; route_13 full `signoff run` (first draw) |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage`, in CI |

Checks of `signoff` that passed in route_13's full run: lock, size, structure, placement, coverage, design,
bench, crossings, equiv, grid, lvs, parasitics, electrical, corners, slack, power, macros, gatesim (22 gate-level
runs of the benches on the final netlist), drc, routing, mutants, rtl, constrained, exceptions, clocks, sdc and
goals. The kit has no antenna rules, so antenna does not apply. The power check's instance table gives 24.95 mW in
the cells and 104.66 mW in the macros by their Liberty (an estimate). Our own scan shift passes through all 17
chains of route_13's final netlist (16,450 flops, 4,352 bits checked) and fails on a broken chain.

## What is open

- The rail stacks come out of the pin corners in the route stage (`flow/lib/corner_stacks.tcl`), after the power
  grid stage laid them, so that route_12 could start from route_11's global route. The power grid stage should
  leave them out; that reruns the flow from the floorplan and was not done.
- The ECO's retry on DRT-1231 (the router's error on route_09's and route_11's databases) did not run on route_12 or
  route_13, since the router did not stop there; it has not been seen to work.
- Static IR drop is 9.1% on VDD and 7.5% on VSS, worst at SRAM macros, against 3% (route_13 and route_12, full runs, an estimate). The
  check adds the limits' macro power to the 5.5 mW that each macro's Liberty gives, so it draws 7.5 and 8.5 mW a
  macro where the requirements and the specification state 2 and 3 mW: the locked limits misstate the requirement
  there. The 125 cells over 3% (route_07) stand in the gaps between the 128x64 macros and beside them. Each macro supply
  stripe draws its current through the one two-cut stack under its strap. Three separate stacks there brought the
  macros' estimated drop at placement from 8.7% to 4.3% in a trial; one six-cut stack gave 7.0% and made the global
  route converge slowly, so it was taken out again (route_05).
- 18 of the 38 macro clock pins fall outside the planned 35 to 65 ps lead at SS (route_13 and route_12, `make clock_report`).
- Two cases break the interface's bounds on the frozen RTL (`make known-misses`): a write miss whose dirty victim
  was already accepted east waits for the east register (1,539 cycles against 316), and a lone reader behind a
  channel queue is never held back (1,187 cycles against 360). The RTL or the interface must change.
- The placer does not follow the bus plan's stations: it puts every register that faces a port at its edge, so the
  hit path's two stations are 250 um apart against the planned 140 (route_13, bus plan, Measured figures).
- Mutant 17's proof stopped undecided at its 100 min time-out, and mutants 92 and 98 have no proof (verification,
  Mutant proofs).
- The routing-layers item of `make check_floorplan` did not finish on route_13's final database (stopped after about
  2 h 15 min); every other item passed.
- The setup margin at SS is 1.9 ps, on `u_tracker.select_onehot[15]` to `u_sequencer.p3_east`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan check and its bad-input case |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` lets the router run iterations 0 to N (default 30; it stops earlier when the route is clean); `make eco` (default `ECO_EDITS=1`) repairs setup, slew and hold against the kit's extraction and routes the edited design again with the other wires kept (run record route_12); `make eco ECO_EDITS=0` writes the routed database unchanged |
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
| `tests/proofs/prove.sh NAME` | a formal comparison of a module with one of the surviving mutants (outside CI; verification, Mutant proofs) |

The project needs these installed tools: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, rumur for `make model`, and SymbiYosys with Yices for the mutant proofs. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

The documents are in `doc/`: the specification, the interface, the microarchitecture, the bus plan, the protocol
models, verification, the design review and the integration notes. The run table is `runs/runs.csv`.
