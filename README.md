# msc_slice

`msc_slice` is the memory-side DRAM-cache controller for one stacked-DRAM channel of the server die, which carries
32 of them. It keeps a 2-way set-associative cache, tag with data, in the channel on its south edge, takes line
requests from the mesh stop on its north edge, and goes to backing memory over its east edge on a double miss. A
way predictor and region-steered installs, after "ACCORD: Associativity for DRAM Caches by Coordinating Way-Install
and Way-Prediction" (ISCA 2018, sections on probabilistic and ganged way-steering) with an 85% preferred-way bias,
let a predicted hit cost one channel access. The block is built flat in ASAP7 at 1.0 GHz with 19 SRAM macros.

<img src="runs/msc_slice_place.png" width="160" alt="placed msc_slice: write-line macros at the south edge, return-line macros at the north edge, the three 128x64 macros on the east side of the middle band, the keep-out and the blocked strips east of the last lane in red">

**Not signed off.** The design is placed, not yet routed: the flow stops after placement, and the sign-off
checks that need a clock tree, routing or a GDS stand in `signoff/pending`. The RTL is not frozen.

## Targets and results

Figures come from the runs named. Bench, mutant and coverage figures are from `make test` and `make coverage` on
the RTL of commit `303d595`, which later commits leave unchanged; placement figures are from the run records in
`runs/`, and place_08 is what `make place` gives on commit `ccce722` and later. Figures that rest on the macros' typical-only views or on assumed
activity are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests per cycle, hit stream at a 128-cycle round trip | at least 1.0 | 1.0 | bench `workload` |
| hit lines per cycle, same stream | at least 1.0 | 1.0 | bench `workload` |
| request accepted to way read issued | at most 7 cycles | 5 | bench `latency` |
| read unit in to reissue out | at most 5 cycles | 4 | bench `latency` |
| read unit in to hit line out | at most 7 cycles | 4 | bench `latency` |
| fill in to line out | at most 6 cycles | 3 | bench `latency` |
| tracker entries | 96 to 160 | 139, the measured occupancy | bench `workload` at 136 to 144 entries |
| setup at SS, placed, func | WNS no worse than -50 ps at this stage | -47.3 ps, TNS -3.62 ns | place_08 |
| hold at SS, placed, ideal clocks | not negative | +12.6 ps | place_08 |
| outline | 1 : 2.5 at 50% starting utilization | 107.676 x 269.190 um, 49.95% | place_08 |
| SLVT share | at most 28% of cells | 1.1% | place_08 |
| static IR drop (estimate) | at most 3% per rail | VDD 3.77%, VSS 2.41% at the cells | place_08, `make place_ir` |
| placed cells | about 50,000 (estimate) | 74,891 | place_08 |
| global-route overflow (a two-iteration check) | none before detailed routing | 569 | place_08 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage` |

The first synthesis of the full RTL gave 76,517 cells with 17,595 flops (144 tracker entries); the current RTL
synthesizes to 69,073. Every legal tracker size places above 50,000 cells, so the size rule gives the occupancy.

## What is open

- The placed WNS of -47.3 ps is inside the placement target by 3 ps only, and runs of one RTL spread by about
  40 ps. The worst groups are the tracker's entry phase into the reader candidates, the fill index into the last
  lane's return line, the credit counter and the free-entry loop.
- A check global route of the placed design still overflows by 569 (place_08), mostly on M5, M7 and M3.
- The static IR estimate on VDD is 3.77% at the cells, over the 3% limit, with an assumed 20% activity and an
  assumed bump array (35 um checkerboard). The macro terminals read 7 to 9% in the solver's model, which draws each
  macro's current at one point.
- Clock trees, routing, GDS, the hand-off views and the full sign-off run are not built yet.
- The scan shift simulation waits for the stitched final netlist.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench and mutants by `signoff`, the four-state reset check, and the flow through placement with `signoff --early`, the floorplan check and its bad-input case |
| `make bench`, `make mutants`, `make coverage` | the function checks alone |
| `make synth`, `make floorplan`, `make place` | the flow stages; each is redone only when the content of its inputs changes |
| `make early` | constraints and taps on the placed database |
| `make check_floorplan` | our own floorplan and scan check |
| `make place_checks` | macros legal and every supply pin on its net, on the placed database |
| `make xcheck` | our own four-state reset check in Icarus |
| `make place_ir` | the static IR estimate on the placed database |
| `make place_image` | the layout picture |
| `make model` | the Murphi models of the ordering protocol (outside CI) |

The project needs these installed tools: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and rumur for `make model`. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

The documents are in `doc/`: the specification, the interface, the microarchitecture, the bus plan, the protocol
models, verification, the design review and the integration notes. The run table is `runs/runs.csv`.
