# Project history

The README's table of targets moves with each full run. This page keeps the
earlier state, so that later figures can be compared with it. The table below
is the one that stood after run route_13, the first full pass, on the RTL of
commit `303d595`. Each run has its own record in this folder and a row in
`runs.csv`.

## RTL freeze

The RTL is frozen at commit `303d595`, unchanged since, with the outline 107.676 x 269.190 um (28,985 um2). At that
outline the synthesized RTL, 9,486 um2 of cells with scan flops and 4,588 um2 of macros, fills 49.95% of the
28,176 um2 core (floorplan of run place_08). Later RTL changes need a reason from a report, a review or a failing
test. Two such reasons were open then: the two cases in `make known-misses`.

## Targets and results at route_13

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

## Targets and results at route_14

The README's table as it stood after run route_14 (record `runs/route_14_release.rst`), before route_15.

Figures come from route_14 unless another run is named, since no later run reached sign-off. The latencies and
throughput are the same on the current RTL and bench (CI, commit `d737fbd`). Figures that rest on the macros' typical-only views or on
the Liberty's macro power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests per cycle, hit stream at a 128-cycle round trip | at least 1.0 | 1.0 | bench `workload` |
| hit lines per cycle, same stream | at least 1.0 | 1.0 | bench `workload` |
| request accepted to way read issued | at most 7 cycles | 5 | bench `latency` |
| read unit in to reissue out | at most 5 cycles | 4 | bench `latency` |
| read unit in to hit line out | at most 7 cycles | 4 | bench `latency` |
| fill in to line out | at most 6 cycles | 3 | bench `latency` |
| install wait, write miss behind a held east port | at most 316 cycles at a 40-cycle round trip | 36; 73 on the current RTL and bench (CI, commit `d737fbd`) | bench `wait_bounds` |
| reserved completion behind a channel queue | at most 360 cycles at R = 128 | 333; 322 on the current RTL and bench (CI, commit `d737fbd`) | bench `wait_bounds` |
| setup at SS, func, extracted | met | +6.2 ps; TT +157.8, FF +226.7; shift +781.1 at SS | sign-off |
| hold, extracted | met | **-2.0 ps at FF** on one endpoint; +14.4 at SS, +6.7 at TT | sign-off |
| slew, extracted | at most 320 ps | **20 pins over at SS**, worst 560 ps | sign-off |
| static IR drop (estimate) | at most 3% | VDD 2.14%, VSS 1.97%, at each macro's Liberty power | sign-off, `make ir_rails` |
| LVS and routing | clean | **one VDD to VSS short on M7** | sign-off |
| DRC | clean | clean in the deck's 60 of 297 windows | sign-off |
| clock-pin slew at TT | at most 60 ps | 44.3 ps | `make clock_report` |
| port-register spread | within 50 ps of the mean | 41.4 ps at SS, 32.3 ps at TT | `make clock_report` |
| macro clock lead at SS | 35 to 65 ps | 27.3 to 55.6 ps, **5 of 38 pins outside** | `make clock_report` |
| bus stations | at the bus plan's positions | every station within 2.7 um; tightest step +28.2 ps | `make bus_plan` |
| power (estimate) | about 80 mW in the specification's budget | 129.91 mW, with the macros at their Liberty power | sign-off |
| SLVT share | at most 28% of cells | 0.50% of 86,584 cells | final stage (now also `make slvt_share`) |
| outline | frozen at 107.676 x 269.190 um (28,985.0 to 28,985.6 um2, 1 : 2.5) | **107.892 x 269.730 um (29,101.7 um2)**: the floorplan still sizes the die from the synthesized area, which the RTL change raised | floorplan stage |
| global-route overflow | none | 0 | global route stage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (second draw 28 and 20, on the bench of commit `55b57ff`); on the current RTL and bench 27 of 30 and 18 of 20 (CI, commit `d737fbd`) | sign-off; `signoff run --only mutants --seed 1` |
| coverage | 90% of lines and branches | 100% of 827 lines and 283 branches; on the current RTL 100% of 822 lines and 281 branches (CI, commit `d737fbd`) | sign-off |

Our own scan shift passes through all 17 chains of the final netlist (16,460 flops, 4,352 bits), and the floorplan
check, the four-state reset check and the view checks pass.
