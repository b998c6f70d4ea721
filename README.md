# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_route15_final.png" width="160" alt="final msc_slice of route_15: write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Signed off: SIGNOFF PASS, and the views are handed off.** The run is route_15 (run record `runs/route_15_release.rst`): `make gds` in a clean clone of
commit `cb69f11` to the ECO, then the last ECO stages, the final stage and `make signoff THREADS=8 JOBS=8` at commit
`50cdfeb`, in the same clone with its build folder. It carries the RTL of commit `33bb8e2`. The views written by that
run's `make views` are the ones handed off; their manifest names run `main-50cdfeb` and RTL commit `33bb8e2`. Later
commits change only documents, the run record, the runs table and the figures file.

## Targets and results

Figures come from route_15 unless another run is named. Latencies, throughput and wait figures are the bench's, run
by sign-off's bench check in route_15. Figures that rest on the macros' typical-only views or on the Liberty's macro
power are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests per cycle, hit stream at a 128-cycle round trip | at least 1.0 | 1.0 | bench `workload` |
| hit lines per cycle, same stream | at least 1.0 | 1.0 | bench `workload` |
| request accepted to way read issued | at most 7 cycles | 5 | bench `latency` |
| read unit in to reissue out | at most 5 cycles | 4 | bench `latency` |
| read unit in to hit line out | at most 7 cycles | 4 | bench `latency` |
| fill in to line out | at most 6 cycles | 3 | bench `latency` |
| install wait, write miss behind a held east port | at most 316 cycles at a 40-cycle round trip | 73 | bench `wait_bounds` |
| reserved completion behind a channel queue | at most 360 cycles at R = 128 | 322 | bench `wait_bounds` |
| setup, func, extracted | met | +3.6 ps at SS, +167.3 at TT, +234.4 at FF; shift +796.9 at SS | sign-off |
| hold, extracted | met | +2.2 ps at FF, +14.0 at SS, +13.1 at TT; shift +1.9 at FF | sign-off |
| slew, extracted | at most 320 ps | no pin over | sign-off |
| static IR drop (estimate) | at most 3% | VDD 1.81%, VSS 1.86%, at each macro's Liberty power | sign-off, `make ir_rails` |
| LVS and routing | clean | clean | sign-off |
| DRC | clean | clean in the deck's 60 of 297 windows | sign-off |
| clock-pin slew at TT | at most 60 ps | 38.7 ps | `make clock_report` |
| port-register spread | within 50 ps of the mean | 33.1 ps at SS, 23.0 at TT, 17.4 at FF | `make clock_report` |
| macro clock lead at SS | 35 to 65 ps | 40.6 to 53.6 ps on all 38 pins | `make clock_report` |
| bus stations | at the bus plan's positions | every station within 3.2 um of its planned rows; tightest step +58.5 ps | `make bus_plan` |
| power (estimate) | about 80 mW in the specification's budget | 130.11 mW, with the macros at their Liberty power | sign-off |
| SLVT share | at most 28% of cells | 0.45% of 86,662 cells (391 SLVT) | `make slvt_share` |
| outline | 107.676 x 269.190 um (28,985 um2, 1 : 2.5) | as specified | sign-off goals, `make check_floorplan` |
| global-route overflow | none | 0 | global route stage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors 15, 17, 23, 92, 96) | sign-off |
| coverage | 90% of lines and branches | 100%: no line or branch left uncovered (822 lines and 281 branches on this RTL in CI) | sign-off |

Our own scan shift passes through all 17 chains of the final netlist (16,460 flops, 4,352 bits), and the floorplan
check, the four-state reset check, the SLVT share and the view checks (Liberty, pin order, keep-out) pass, each
with its bad input failing. The earlier state of this page is in `runs/history.md`.

## What is open

- route_15's stages up to the ECO ran at commit `cb69f11` and were kept at `50cdfeb` by their content stamps, since
  their inputs are the same there (the floorplan stage ran again on a comment change and wrote a database with the
  same MD5 sum). A run from an empty build folder at the current commit has not been made.
- The detailed route took 111 minutes against route_14's 66, and the ECO's and the last ECO's routes of a few nets
  took 20 to 25 minutes for their first iteration. Why these routes converge slowly was not looked into.
- The ECO stage extracts its database without renaming the nets that carry an instance's name, so it reads the
  58 macro clock chain nets (`macro_clock_delay_N_M`, named by `flow/lib/clock_ports.tcl` like their buffers)
  without parasitics: on route_15 it read setup at -13.8 ps where sign-off read -0.5 ps. The last ECO stage
  (`5_4_fix`) renames them before it extracts. Naming those nets apart where they are made, or renaming them in
  the ECO stage, would redo the stages from the hold stage or the ECO, and is left for the next rebuild.
- The last ECO's extraction writes its log to `5_4_fix.log`, the stage's own log name, so the stage log loses its
  middle. `flow/msc_slice/fix_shift.tcl`, the first shift-mode session, stopped on an RVT twin without a LEF
  master and is not run; it stays among stage 5_4_fix's inputs so that route_15's stage stays valid.
- The shift hold stage (`5_5_shift`) read +0.3 ps on the path from `apb_presetn` into its synchronizer, where
  sign-off read -0.16 ps before the swap. The difference was not traced; sign-off reads +1.9 ps after it.
- One cell of the final database is RVT (`_113869_`, INVx1, the shift hold fix). The earlier stages use LVT and
  SLVT only.
- Mutants 15, 17 and 23 of the first draw over all modules and 92 and 96 in control logic survive on the current RTL,
  each answered in the verification document (section Mutants). The second draw was not run on it.
- The mutant proofs in `tests/proofs` were made on the RTL before commit `8e00a0a`.
- The chip's bump pitch, which the IR figures assume to be 50 um, and the wiring path of the monitor in the
  keep-out are the chip team's to give (integration notes, sections IR drop between the levels and Monitor
  keep-out).

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan checks, the grid's short check and their bad inputs |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make fix`, `make final`, `make gds` | the flow stages; each is redone only when the content of its inputs changes; `make route ROUTE_END_ITERATION=N` bounds the router's iterations (default 30); `make eco` (default `ECO_EDITS=1`) repairs setup, slew and hold against the kit's extraction and routes the edited design again with the other wires kept; `ECO_EDITS=0` writes the routed database unchanged; `make fix` runs the last ECO (stage 5_4_fix: nets named as instances renamed before extraction, a buffer for each net over 300 ps of slew, SLVT twins on the worst setup path, a route of the changed nets) and the shift hold stage (5_5_shift: slower twins on the worst shift hold paths at FF, no routing) |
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
