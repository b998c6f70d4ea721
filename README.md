# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_grt.png" width="160" alt="globally routed msc_slice (route_01): write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The RTL is frozen. The flow runs from the RTL to a GDS (`make gds`): clock trees, hold
repair, global and detailed routing, an ECO stage, fill and streaming. No pass has finished detailed routing yet:
the router's first iteration takes about 1 h 30 min and leaves over 40,000 violations (`runs/route_01_first_pass.rst`,
`runs/route_02_layer_adjustments.rst`), so no final database, GDS, hand-off view or full sign-off run exists.
`signoff/pending` lists every check that has not passed yet, with its reason.

## RTL freeze

The RTL is frozen at commit `303d595`, unchanged since, with the outline 107.676 x 269.190 um (28,985 um2). At that
outline the synthesized RTL, 9,486 um2 of cells with scan flops and 4,588 um2 of macros, fills 49.95% of the
28,176 um2 core (floorplan of run place_08). Later RTL changes need a reason from a report, a review or a failing
test. One such reason is already open: the install case in `make known-misses` (see below).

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
| setup at SS, func, global-route parasitics | met at sign-off | WNS -70.4 ps, TNS -1.74 ns | route_02, global route stage |
| hold, SS and FF, global-route parasitics | met at sign-off | 0.7 ps | route_02, global route stage |
| clock-pin slew at TT | at most 60 ps | 62.2 ps, 7 pins over (679 before the clock-net repair), placement parasitics; trial cts_02: none over | route_01 (same tree in route_02), `make clock_report` on the global route database; cts_02 on the clock-tree database |
| SLVT share | at most 28% of cells | 2.8% | route_02, global route stage |
| global-route overflow | none before detailed routing | 0 | route_02 |
| detailed-route violations | none | 42,229 after the router's first iteration (59,293 in route_01) | route_02 |
| cells after global routing | about 50,000 (estimate) | 90,923 | route_02, global route stage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (second draw 27 and 17) | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage`, in CI |

Checks of `signoff` that passed on the stage databases with `-D stage=...`: equivalence with the synthesized
netlist, the RTL comparison and gate-level runs of every bench run on the clock-tree netlist; placement, macros,
grid, structure and crossings on the globally routed database. Our own scan shift passes through all 17 chains of
the clock-tree netlist, and fails on a broken chain.

## What is open

- Detailed routing has not finished. In route_02 the global router derates M2 by 0.45 and M3 by 0.30 (0.10 on
  every layer in route_01) and still ends without overflow; the router's first iteration then took 1 h 26 min at
  14 threads and left 42,229 violations (59,293 in route_01), and its second iteration was slower. It was stopped
  both times, and no routed database was written. `make route ROUTE_END_ITERATION=N` bounds the iterations; the
  bound includes its own number, so 1 gave a second iteration. No final database, GDS or hand-off view exists, and
  the full sign-off run has not been made; `signoff/pending` lists each check that waits for it.
- The design has 90,923 cells after global routing against about 50,000 expected. Hold repair added 10,330 of
  them, and 7,718 of those lie in chains that end at a scan input. Trial cts_02 splits long clock leaf nets in
  place of the clock-net repair: no clock pin over 60 ps at TT, register spread at SS 137 ps (212 ps after the
  repair), hold at the end of the hold stage -34 ps (-105 ps), but hold repair still added 10,925 cells. With the
  chains also ordered by clock leaf, hold repair ended within its margin (+6.6 ps) with 6,093 hold buffers, 1,585 of
  them on scan links, and the hold stage ended at 84,264 cells. Neither step is in the flow yet.
- The ECO stage (`make eco`) has run only on a copy of the globally routed database with its guides, without its
  detailed route. Above 1,000 routing violations it changes nothing.
- Setup at global route: WNS -70.4 ps, TNS -1.74 ns. The worst path runs through a select of about 300 loads into
  `response_data` and is captured on a clock gate's branch 115 ps earlier than it is launched; clock gates are
  clocked 80 to 190 ps before their registers.
- The clock-net repair of the hold stage spread the registers over 212 ps at SS (110 ps before): 475 of 3,303 port
  registers lie more than 50 ps from the mean, against 5% of the period, and the macro clock lead spreads from 15 to
  91 ps against the plan's 50 ps (`make clock_report` on the globally routed database of route_01, placement
  parasitics; route_02 kept that tree).
- A write miss whose dirty victim was already accepted east waits for the east register before its install, so a
  held `mem_req_ready` breaks the interface's install bound (`make known-misses`, 1,539 cycles against 316). The RTL
  or the interface must change.
- The placer does not follow the bus plan's stations (bus plan, Measured figures).
- The static IR estimate on VDD is 3.77% at the cells on the placed design (place_08), over the 3% limit, with an
  assumed activity and an assumed bump array.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan check and its bad-input case |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make eco` repairs the last setup and hold misses on the routed database against the kit's extraction |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, our own checks and the full `signoff run` |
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
