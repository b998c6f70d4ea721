# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route14_final.png" width="160" alt="final msc_slice of route_14: write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the holding queue and middle station in the rows above the write lines, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The last full run, route_14 (`make signoff` in a clean clone of commit `b1bbf4d`, run record
`runs/route_14_release.rst`), reads **SIGNOFF FAIL** with 21 checks passed and routing, ir, lvs, slack,
electrical and goals failed. The layout has one short between VDD and VSS on M7 beside the
monitor keep-out, 20 pins over the slew limit at SS, a hold miss of 2.0 ps at FF, and an outline 0.4% larger than
the frozen one, because the floorplan then still derived the die from the synthesized area. The IR drop meets 3% on
both rails, and the ir check failed only on a pending row that was stale by then. The function checks, DRC, the
clocks and the other layout checks pass. The hand-off views and the pin order in the integration
notes remain those of route_13, whose layout has the frozen outline and no short. `signoff/pending` lists each open item with its
figure and cause.

## Targets and results

Figures come from route_14 unless another run is named. Figures that rest on the macros' typical-only views or on
the Liberty's macro power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests per cycle, hit stream at a 128-cycle round trip | at least 1.0 | 1.0 | bench `workload` |
| hit lines per cycle, same stream | at least 1.0 | 1.0 | bench `workload` |
| request accepted to way read issued | at most 7 cycles | 5 | bench `latency` |
| read unit in to reissue out | at most 5 cycles | 4 | bench `latency` |
| read unit in to hit line out | at most 7 cycles | 4 | bench `latency` |
| fill in to line out | at most 6 cycles | 3 | bench `latency` |
| install wait, write miss behind a held east port | at most 316 cycles at a 40-cycle round trip | 36 | bench `wait_bounds` |
| reserved completion behind a channel queue | at most 360 cycles at R = 128 | 333 | bench `wait_bounds` |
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
| SLVT share | at most 28% of cells | 0.50% of 86,584 cells | final stage |
| outline | frozen at 107.676 x 269.190 um (28,985.0 to 28,985.6 um2, 1 : 2.5) | **107.892 x 269.730 um (29,101.7 um2)**: the floorplan still sizes the die from the synthesized area, which the RTL change raised | floorplan stage |
| global-route overflow | none | 0 | global route stage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (second draw 28 and 20, on the bench of commit `55b57ff`) | sign-off; `signoff run --only mutants --seed 1` |
| coverage | 90% of lines and branches | 100% of 827 lines and 283 branches | sign-off |

Our own scan shift passes through all 17 chains of the final netlist (16,460 flops, 4,352 bits), and the floorplan
check, the four-state reset check and the view checks pass. The earlier state of this page, with the RTL freeze
notes, is in `runs/history.md`.

## What is open

- The grid stage stacks the rail ends beside the monitor keep-out as it does beside a macro, and the VDD and VSS
  stacks of neighbouring rows share an M7 column east of it, where they short. The grid stage must keep them apart,
  which reruns the flow from the floorplan.
- Slew at the 14 loads of one INVx1 and at a group of scan-enable inputs, which the ECO's `repair_design` does not
  see as violations.
- route_14's die grew to 107.892 x 269.730 um, because the floorplan sized it from the synthesized area. The
  floorplan now takes the frozen width as given (107.676 um, 50.14% starting utilization with the changed RTL, in the
  floorplan stage of `make test`), and no full run has carried that yet.
- Hold at FF from a fill register on an early port tree into the lane 6 return-line macro, 2.0 ps short.
- 5 of the 38 macro clock pins lead the registers by less than 35 ps at SS.
- Mutants 15, 17, 23, 91, 92 and 96 of the first draw and 1 and 10 of the second survive, each answered in the
  verification document (section Mutants).
- The RTL changed after freeze to meet the interface's two wait bounds (commit `8e00a0a`), and the mutant proofs
  in `tests/proofs` were made on the RTL before it.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan checks and their bad inputs |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` bounds the router's iterations (default 30); `make eco` (default `ECO_EDITS=1`) repairs setup, slew and hold against the kit's extraction and routes the edited design again with the other wires kept; `ECO_EDITS=0` writes the routed database unchanged |
| `make signoff` | from a clean checkout: the flow to GDS, then the full `signoff run` (figures to `runs/signoff.csv`) with the hand-off views, their checks and our own checks beside it, each logged in `build/logs/` |
| `make views`, `make views-checks` | GDS, LEF abstract, netlists, SPEF, late and early Liberty models per corner and the SDC of each mode, with a manifest naming the run and commit; then the Liberty, pin and keep-out checks of the views with their bad inputs |
| `make own-checks` | scan shift, clock report, bus plan, pin order, cell census, floorplan checks, four-state reset check and known misses, on the final database |
| `make early` | constraints and taps on the placed database |
| `make check_floorplan` | our own floorplan, layer and scan check (`CHECK_ODB` names another database); `check_floorplan_bad` and `check_floorplan_layers_bad` must fail |
| `make scan_shift`, `make scan_shift_bad` | our own scan shift through all 17 chains of the final netlist, and a broken chain that must fail |
| `make clock_report`, `make clock_report_bad` | our own clock figures per corner: insertion, skew, clock-pin slew, macro lead, port-register spread |
| `make bus_plan`, `make pin_order`, `make cell_census` | the bus plan's measured figures, the pin order of each edge, and the placed cells by kind |
| `make place_checks` | macros legal and every supply pin on its net, on the placed database |
| `make xcheck` | our own four-state reset check in Icarus |
| `make known-misses` | tests listed as failing on the current RTL; each must still fail (none is listed now) |
| `make place_ir`, `make place_ir_budget`, `make power_sources` | the static IR estimate on the placed database at the macros' Liberty power and at the specification's 2 and 3 mW a macro (fails above 3%), and the feed points that sign-off reads |
| `make image IMAGE_STAGE=...` | the layout picture of a stage |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `tests/proofs/prove.sh NAME` | a formal comparison of a module with one of the surviving mutants (outside CI; verification, Mutant proofs) |

The project needs these installed tools: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, rumur for `make model`, and SymbiYosys with Yices for the mutant proofs. The
ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

The documents are in `doc/`: the specification, the interface, the microarchitecture, the bus plan, the protocol
models, verification, the design review and the integration notes. The runs table is `runs/runs.csv`, each run has
its record in `runs/`, and `runs/history.md` keeps the earlier state of this page.
