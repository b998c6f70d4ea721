# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route14_final.png" width="160" alt="final msc_slice of route_14: write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the holding queue and middle station in the rows above the write lines, the keep-out and the blocked strips east of the last lane in red">

**Not signed off, and no views are handed off.** The last full run, route_14 (`make signoff` in a clean clone of
commit `b1bbf4d`, run record `runs/route_14_release.rst`), reads **SIGNOFF FAIL** with 21 checks passed and routing,
ir, lvs, slack, electrical and goals failed: one short between VDD and VSS on M7 beside the monitor keep-out, 20
pins over the slew limit at SS, a hold miss of 2.0 ps at FF, and an outline 0.4% larger than the frozen one. Each
cause is mended in the flow since (commit `cb69f11`), and two RTL faults are mended (commit `33bb8e2`: the
recent-install buffer now holds the last eight install decisions, and a CTRL or BIAS write cut off by `apb_presetn`
before its access phase has no effect). The rebuild with all of it, route_15 (`runs/route_15_stopped.rst`), routed
clean, ended its ECO 13.8 ps short of setup and was stopped in the final stage, so no final database carries the
current RTL yet.

The views last written, those of route_13, are not handed off. They come from RTL commit `303d595`, before the
changes of commits `8e00a0a` and `33bb8e2`, so their netlist does not match the RTL on main. That RTL waits 1,539
cycles against the install bound of 316 and 1,187 against the reserved-completion bound of 360, and route_13's grid
has a static IR drop of 6.75% on VDD and 5.49% on VSS against 3% at the current limits (run route_13ir). Views are
handed off again from the first run that carries the current RTL and a passing grid. `signoff/pending` lists each
open item with its figure and cause.

## Targets and results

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
check, the four-state reset check and the view checks pass. The earlier state of this page, with the RTL freeze
notes, is in `runs/history.md`.

## What is open

- A full run on the current commit. route_15 routed clean, and its ECO ended 13.8 ps short of setup at SS on the path
  from `fill_index[1]` to the return-line macros' write address, which the ECO could not buffer (RSZ-0075); that
  register needs a buffer tree or copies near the macros. The run was stopped in the final stage. Its
  floorplan has the frozen outline (107.676 x 269.190 um) and no supply short, its placement and global route have
  no slew miss (+15.2 ps setup and +8.3 ps hold at global route with the stage's margins), and its detailed route
  ended with no violation after 111 minutes, more slowly than route_14's 66, for a reason not yet looked into.
- The route_14 items of `signoff/pending` (lvs and routing, electrical, slack, goals, pin_check) stay until a sign-off
  run shows them met. The grid stage now finds route_14's short itself: at route_14's die width it moves the 18
  stacks concerned, and route_14's own stack placement counts 18 contacts at x = 71.888 um. The slew misses came from
  the reset bypass net, which the functional case analysis makes constant and `repair_design` skipped; the flow now
  repairs it with `test_mode` free. Sign-off on route_15's routed database before its ECO counts only two
  scan-enable pins over the limit, at FF by 0.3 and 4.4 ps, and reads -11.4 ps setup at SS and -0.16 ps hold at FF
  in shift, from `apb_presetn` into its synchronizer, which the ECO does not time. It also
  found 58 nets of the macro clock chains without full parasitics on that database. The ECO now repairs hold to a
  10 ps margin.
- 5 of the 38 macro clock pins led the registers by less than 35 ps at SS on route_14.
- Mutants 15, 17 and 23 of the first draw over all modules and 92 and 96 in control logic survive on the current RTL,
  each answered in the verification document (section Mutants). The second draw was not run on it.
- The mutant proofs in `tests/proofs` were made on the RTL before commit `8e00a0a`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan checks, the grid's short check and their bad inputs |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` bounds the router's iterations (default 30); `make eco` (default `ECO_EDITS=1`) repairs setup, slew and hold against the kit's extraction and routes the edited design again with the other wires kept; `ECO_EDITS=0` writes the routed database unchanged |
| `make signoff` | from a clean checkout: the flow to GDS, then the full `signoff run` (figures to `runs/signoff.csv`) with the hand-off views, their checks and our own checks beside it, each logged in `build/logs/` |
| `make views`, `make views-checks` | GDS, LEF abstract, netlists, SPEF, late and early Liberty models per corner and the SDC of each mode, with a manifest naming the run and commit; then the Liberty, pin and keep-out checks of the views with their bad inputs |
| `make own-checks` | scan shift, clock report, bus plan, pin order, cell census, SLVT share, floorplan checks, four-state reset check and known misses, on the final database |
| `make early` | constraints and taps on the placed database |
| `make check_floorplan` | our own floorplan, layer and scan check (`CHECK_ODB` names another database); `check_floorplan_bad` and `check_floorplan_layers_bad` must fail |
| `make scan_shift`, `make scan_shift_bad` | our own scan shift through all 17 chains of the final netlist, and a broken chain that must fail |
| `make clock_report`, `make clock_report_bad` | our own clock figures per corner: insertion, skew, clock-pin slew, macro lead, port-register spread |
| `make bus_plan`, `make pin_order`, `make cell_census` | the bus plan's measured figures, the pin order of each edge, and the placed cells by kind |
| `make slvt_share`, `make slvt_share_bad` | the SLVT share of the final database against the specification's 28%, and the same database with every cell swapped to SLVT, which must fail |
| `make grid_short_bad` | a VSS box drawn over a VDD shape of the floorplan's grid, which the grid stage's short check must find |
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
