# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route04_final.png" width="160" alt="final msc_slice (route_04): write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The RTL is frozen. The flow runs from the RTL to a GDS (`make gds`): clock trees, hold
repair, global and detailed routing, an ECO stage, fill and streaming. One pass has gone all the way, dirty by
intent (`runs/route_03_first_full_pass.rst`): the route stage stops after the router's first iteration, which
takes about 1 h 30 min and leaves 42,229 violations, and fill, the GDS, the hand-off views, our own checks and the
full `signoff run` follow. Every check then has a figure. `signoff/pending` lists each one that has not passed,
with its reason. A second pass, route_04, has the clock tree with split leaf nets and was routed and streamed the
same way (43,686 violations after the router's first iteration). Its full `signoff run` ends SIGNOFF OPEN, with
21 checks passed and routing, ir, drc, lvs, slack, clocks and electrical open under their rows in `signoff/pending`
(`runs/route_04_leaf_split_in_flow.rst`).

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
| setup at SS, func, extracted | met at sign-off | WNS -167.7 ps, 729 endpoints, TNS -23.4 ns, on a route that is not clean (route_03: -123.9 ps); TT +28.8 ps, FF +132.7 ps | route_04, `signoff run` |
| setup at SS, func, global-route parasitics | met at sign-off | WNS -71.5 ps, TNS -2.18 ns (route_02: -70.4 ps) | route_04, global route stage |
| hold, FF, extracted | met at sign-off | -1.5 ps on one tracker register (route_03: -4.4 ps on one scan link); SS +9.0 ps, TT +6.1 ps | route_04, `signoff run` |
| clock-pin slew at TT | at most 60 ps | 50.8 ps, none over (route_03: 72.7 ps, 37 pins over) | `make clock_report` on the final database of route_04, extracted |
| port-register spread | within 5% of the period (50 ps) of the mean | 186, 155 and 91 of 3,307 over at SS, TT and FF, worst 110.5 ps at SS (route_03: 722 at SS) | as above, and `signoff run` |
| static IR drop | at most 3% | VDD 9.16%, VSS 7.71%, both at SRAM macros, with 7.5 and 8.5 mW a macro where the specification budgets 2 and 3 (estimate); cells 4.07% and 2.67% | route_04 `signoff run` (route_03 the same) |
| SLVT share | at most 28% of cells | 2.8% (route_03); 2.4% (route_04) | final stage; global route stage |
| global-route overflow | none before detailed routing | 0 | route_02 and route_04 |
| detailed-route violations | none | 34,048 after the router's first iteration (route_04: 43,686; route_01: 59,293) | route_07, route stage |
| DRC and LVS | clean | DRC: 26,666 markers in 24 of 26 items, four of them from the grid's stacks (fixed since); LVS: 1,778 shorts, one of them VDD to VSS | route_04, `signoff run` |
| cells after global routing | about 50,000 (estimate) | 85,889 (route_02: 90,923) | route_04, global route stage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (second draw 27 and 18) | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage`, in CI |

Checks of `signoff` that passed in the full run of route_04: lock, size, structure, design, placement, macros,
grid, coverage, bench, mutants, crossings, equivalence of the final netlist, the RTL comparison,
gate-level runs of every bench run on the final netlist, power (171.3 mW over the workload, 145.7 mW of it in the
macros, an estimate), parasitics, corners, sdc, constrained and exceptions. The kit has no antenna rules. Our own scan shift passes through all 17 chains of the final netlist and of route_04's netlist, and fails on a
broken chain.

## What is open

- Detailed routing does not converge within a run. Its first iteration leaves 42,229 violations on route_03 and
  43,686 on route_04, spread over the whole die and densest in the middle band's west, at y 95 to 110 um and 155 to
  200 um, where nearly all flops are the tracker's and the cells are no denser than elsewhere. The route stage therefore stops after that iteration (`ROUTE_END_ITERATION`,
  default 0), and the ECO stage leaves a route with more than 1,000 violations alone. DRC, LVS, IR and slack
  figures all describe that dirty route. The clock tree's double-spacing rules sat on 788 clock nets, many of them
  the tracker entries' gated clocks; without them the router's first iteration left 33,851 violations in place of
  43,686, in a third of the processor time, in a trial on route_04's global route, and the clock stage now takes
  them off (`runs/route_06_grid_rules.rst`). The flow's
  pass route_07 with that change left 34,048 violations after the first iteration, in 23 min 51 s at 14 threads
  (route_04: 1 h 21 min), and was stopped after the route stage.
- The grid's rail stacks broke four DRC rules on M8, V8 and M9 on their own (M8.A.1, V8.S.1-2, V8.W.1, M9.L.1 in
  route_04's sign-off). The stacks are now drawn within them, as counted on the floorplan, and sign-off's DRC has not
  yet run on a GDS with the new grid.
- The hold stage now splits long clock leaf nets and orders the chains by clock leaf (route_04). That met the TT
  clock-pin slew and cut the cells to 85,889 and the hold buffers to 5,918 at the hold stage, but global routing is
  no lighter, and after detailed routing setup is 44 ps worse than route_03's (-167.7 ps).
- Setup: the worst path runs through a select of about 300 loads from `u_sequencer.p2_step` into `response_data`
  and is captured on a clock gate's branch that is clocked early; clock gates are clocked 80 to 190 ps before their
  registers. Slew and capacitance miss on 284 and 8 pins at SS (route_04).
- Static IR drop is 9.2% on VDD and 7.7% on VSS, worst at SRAM macros, against 3% (route_04, an estimate). The
  check adds the limits' macro power to the 5.5 mW that each macro's Liberty gives, so it draws 7.5 and 8.5 mW a
  macro where the requirements and the specification state 2 and 3 mW: the locked limits misstate the requirement
  there. The 130 cells over 3% stand in the gaps between the 128x64 macros and beside them. Each macro supply stripe draws its current through the one two-cut
  stack under its strap. Three separate stacks there brought the macros' estimated drop at placement from 8.7% to
  4.3% in a trial; one six-cut stack gave 7.0% and made the global route converge slowly, so it was taken out again
  (route_05). The cells' estimate is 3.7% on VDD.
- Two cases break the interface's bounds on the frozen RTL (`make known-misses`): a write miss whose dirty victim
  was already accepted east waits for the east register (1,539 cycles against 316), and a lone reader behind a
  channel queue is never held back (1,187 cycles against 360). The RTL or the interface must change.
- The placer does not follow the bus plan's stations (bus plan, Measured figures).
- The grid's rail stacks crowd the router: a third of route_03's violations lie within 0.15 um of the 44 stack
  columns. Keeping every other stack took 12 to 15% off the router's violations in a trial and raised the cells'
  estimated drop to 4.5% and 4.6%, so it was not taken (`runs/route_05_macro_stacks.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan check and its bad-input case |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` lets the router run iterations 0 to N (default 0); `make eco` repairs the last setup and hold misses on the routed database against the kit's extraction |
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
