run,record,synth_cells,placed_cells,die_um,start_util_pct,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,slvt_pct,ir_vdd_cell_pct,ir_vss_cell_pct,note
place_01,place_01_abc_buffers.rst,70540,77080,108.000x270.000,49.95,detail placement (setup repair stopped),-1473.3,-714578.4,12.6,not run,not run,11757.2,0.00,not run,not run,ABC buffer chains on the worst paths
place_02,place_02_rtl_depth.rst,67444,73019,106.596x266.490,49.98,detail placement (setup repair stopped),-1460.3,-1227827.5,12.8,not run,not run,11692.5,0.00,26.24,8.52,ABC buffers removed; RTL paths deeper than a cycle; first grid (M8 every 5.4 um) and per-rail bump grids (ir_01)
place_03a,place_03_bounded_repair.rst,67104,72805,106.920x267.300,49.97,placement,-152.1,-11734.2,13.0,not run,not run,11833.0,2.00,not run,not run,bounded setup repair
place_03b,place_03_bounded_repair.rst,66428,71656,106.704x266.760,49.97,placement,-102.2,-2196.9,12.2,not run,not run,11705.2,1.72,4.83,4.55,M8 on every third rail; M9 every 6.4 um; per-rail bump grids (ir_01)
place_04,place_03_bounded_repair.rst,65055,70319,106.056x265.140,49.94,placement,-196.4,-17081.5,12.7,global route stopped,not run,11503.9,1.68,3.26,3.47,M9 every 4.8 um and 35 um checkerboard bumps; scan_en left unbuffered
place_05,place_05_scan_enable_buffered.rst,69073,74805,107.676x269.190,49.95,placement,-41.9,-1956.9,12.6,not run,not run,12124.8,1.49,not run,not run,scan_en buffered; TRACKER_ENTRIES 139
place_06,place_05_scan_enable_buffered.rst,69073,74877,107.676x269.190,49.95,placement,-58.2,-1436.3,12.7,1790 (global route check),not run,12134.9,1.39,3.49,1.67,odd-lane macros rounded into their columns
place_07,place_07_east_pins.rst,69073,74889,107.676x269.190,49.95,placement,-17.3,-69.0,13.0,512 (global route check),not run,12146.0,1.55,not run,not run,east pin groups over 50 um; lane 7 macros 3.24 um clear of the east edge
place_08,place_08_supplies.rst,69073,74891,107.676x269.190,49.95,placement,-47.3,-3622.7,12.6,569 (global route check),not run,12137.7,1.11,3.77,2.41,strip east of lane 7 blocked and without rows; global_connect after repair
cts_01,cts_01_macro_clocks.rst,69073,88345,107.676x269.190,49.95,clock tree and hold repair (first version),-32.3,-46.6,-27.3,not run,not run,13793.3,1.32,not run,not run,macro clock buffers; early gated branches delayed; 6103 hold buffers
route_01,route_01_first_pass.rst,69073,90818,107.676x269.190,49.95,detailed routing (second iteration running),-44.6,-1594.2,-5.8,0 (global route),59293 (router after its first iteration),14048.2,2.78,not run,not run,clock-net repair; global route at 10% adjustment; timing at global route
route_02,route_02_layer_adjustments.rst,69073,90923,107.676x269.190,49.95,detailed routing (stopped in its second iteration; no database written),-70.4,-1743.3,0.7,0 (global route),42229 (router after its first iteration),14057.6,2.78,not run,not run,global route adjustments M2 0.45 M3 0.30 M4 0.15 above 0.10; timing at global route
cts_02,cts_02_leaf_split_trial.rst,69073,89133,107.676x269.190,49.95,hold stage (trial; leaf nets split in place of the clock-net repair),-7.2,-7.6,-34.1,not run,not run,13935.8,1.31,not run,not run,no clock pin over 60 ps at TT; register spread at SS 137 ps; hold repair added 10925 cells
cts_02b,cts_02_leaf_split_trial.rst,69073,84264,107.676x269.190,49.95,hold stage (trial; leaf nets split and chains ordered by clock leaf),-6.0,-13.0,6.6,not run,not run,13437.4,1.43,not run,not run,6093 hold buffers (1585 on scan links) against 10330 (7718) in route_01
route_03,route_03_first_full_pass.rst,69073,90923,107.676x269.190,49.95,final and GDS (router's first iteration only); full sign-off run,-123.9,-16825.3,-4.4,0 (global route),42229 (router after its first iteration),14057.6,2.78,9.16 (worst point at a macro),7.71 (worst point at a macro),route_02's global route; timing from the full sign-off run with extracted parasitics
route_04,route_04_leaf_split_in_flow.rst,69073,85889,107.676x269.190,49.95,"final and GDS (router's first iteration only); full sign-off run (open), views, clock report",-167.7,-23360.0,-1.5,0,43686 (router after its first iteration); 26666 DRC markers,13609.8,2.35,4.07,2.67,leaf split and chains by clock leaf in the hold stage; 5918 hold buffers after the hold stage; timing and IR from the full sign-off run on the dirty route
route_05,route_05_macro_stacks.rst,69073,84089,107.676x269.190,49.95,global route (stopped in the incremental route after repair),-64.8,-1766.0,8.0,0 (first global route),not run,13419.5,1.44,3.73,2.40,six-cut macro stacks (macro drop at placement 7.00% and 5.35%); 24 extra global-route iterations and 4% more wire; taken out again
route_06,route_06_grid_rules.rst,69073,84100,107.676x269.190,49.95,"global route (stopped in its repair, superseded by route_07)",-6.0,-20.2,7.9,0 (first global route),not run,13420.1,1.44,not run,not run,rail stacks within the M8 V8 and M9 rules; scan_in port buffers kept; timing at the hold stage
ndr_trial,route_06_grid_rules.rst,69073,85889,107.676x269.190,49.95,"detailed routing, router's first iteration (trial on route_04's global route without the clock spacing rules)",not run,not run,not run,0,33851 (router after its first iteration),13609.8,2.35,not run,not run,788 clock nets without their double-spacing rule; 39 min 42 s at 10 threads against 1 h 21 min at 14
route_07,route_07_full_route.rst,69073,85502,107.676x269.190,49.95,GDS and full sign-off (route clean after six router iterations; ECO stage without edits),-170.4,-22468.4,-2.5,0,0 router violations; sign-off DRC 17695 markers in 6 rules without the patches and none with them (60 of 297 windows),13569.7,2.40,4.06,2.69,"route stage with a bound of 15 iterations, clean at iteration 5 in 1 h 39 min at 14 threads; extracted timing -170.4 ps against -73.0 ps at global route; the ECO incremental route was stopped at 2.8 million violations"
route_08,route_08_pins_in_placement.rst,69073,75811,107.676x269.190,49.95,"global route (overflow, stopped in its repair)",-641.7,not recorded,not recorded,8184 (first global route after 50 iterations),not run,11727.2,0.01,not run,not run,"placement timing driven with the pins and the fitted estimates: +1.4 ps at placement; north-east clock branches late by about 45 ps; about four hold buffers on each mem_fill_data input; the placed and the clock-tree databases route without overflow (clock tree: -33.5 ps), so the hold stage makes it"
route_09,route_09_port_clock_trees.rst,69073,75811,107.676x269.190,49.95,"GDS; sign-off of slack, clocks, electrical and routing only (ECO stage without edits)",-17.2,-31.6,-8.3,0 (after 7 congestion iterations),2 router violations after the bound of 15 iterations,13094.8,1.10,not run,not run,"hold stage: long leaves split by copies of their driver, input-port registers on late branches on small trees of their own (1,246 registers, 13 roots); first global route -32.5 ps without overflow; route stage extraction -53.1 ps; the ECO with edits stopped at 30% of its first router iteration (3,515 violations)"
route_10,route_10_eco_edits.rst,69073,75811,107.676x269.190,49.95,"GDS (route_09's route, ECO without edits, final stage with renamed nets); sign-off of selected checks",-17.2,-31.6,-7.7,0 (route_09),2 router violations (route_09's route); DRC not run again,13094.8,1.10,not run,not run,"ECO extraction with the kit's via resistances (-17.2 ps, as sign-off); ECO with edits: DRT-1231 with wires kept, full reroute 308 violations after 12 iterations, stopped; rerouting the 2 violation nets alone: DRT-1231; 166 port clock nets renamed in the final stage: parasitics, rtl, structure, crossings, equiv, power and gatesim pass; hold only at FF (-7.7 ps, 8 endpoints)"
route_11,route_11_grt_margins.rst,69073,75811,107.676x269.190,49.95,"GDS; sign-off of selected checks (ECO stage without edits)",-22.2,-52.6,-2.6,0 (first global route),5 router violations (4 shorts and a spacing against VDD) after the bound of 30 iterations,13131.7,1.20,not run,not run,"port clock nets named apart (no rename at the final stage); global-route repair with 15 ps setup, 15% slew and 10 ps hold margins in two passes: +15.0 ps and hold +10.0 ps at that stage; extraction -22.2 ps on route_09's worst path, hold -2.6 ps at FF on 3 endpoints, slew 10 pins at SS and 12 at FF; lvs fails on the router's shorts"
route_12,route_12_corner_stacks.rst,69073,75811,107.676x269.190,49.95,"GDS; full sign-off (SIGNOFF FAIL; ECO stage without edits)",-19.3,-41.3,-2.6,0 (route_11's global route),"0 router violations after 16 iterations; DRC clean in 60 of 297 windows; LVS clean",13131.7,1.20,not run,not run,"rail stacks out of the pin corners before routing (104 VDD, 52 VSS); full run: 21 passed, routing, drc, lvs and clocks failed only on stale pending rows, slack, electrical and ir open"
route_12e,route_12_corner_stacks.rst,69073,75811,107.676x269.190,49.95,"GDS; sign-off of selected checks (ECO stage with edits)",1.9,0.0,3.9,0 (route_11's global route),"0 after the ECO route; DRC clean in 60 of 297 windows; LVS clean",13134.8,1.21,not run,not run,"ECO on route_12's route: 2 slew buffers, 8 threshold-voltage swaps, 26 hold buffers; ECO route clean after 6 iterations, wires kept, no DRT-1231; slack, electrical, lvs, structure, crossings, parasitics pass"
route_13,route_13_rebuild.rst,69073,75811,107.676x269.190,49.95,"GDS from an empty build folder (commit 4aa282a's flow); full sign-off (SIGNOFF OPEN, 27 passed, ir open)",1.9,0.0,3.9,0,"0 router violations after 16 iterations, 0 after the ECO route; DRC clean in 60 of 297 windows; LVS clean",13134.8,1.21,not run,not run,"every stage's figures as route_11, route_12 and route_12e; flow 2 h 37 min; full run 45 min 51 s at 8 jobs: all checks pass but ir (VDD 9.14%, VSS 7.45%, estimate); views, scan shift, clock report (macro lead 18 of 38 outside), bus plan, pin order, xcheck, known misses"
route_13ir,route_13_rebuild.rst,69073,75811,107.676x269.190,49.95,"sign-off of lock, ir and power on route_13 at the current limits (macro power from Liberty alone)",not run,not run,not run,0,not run,13134.8,1.21,not run,not run,"ir open: VDD 6.75% (47.3 mV), VSS 5.49% (38.4 mV), both at SRAM macros (estimate); power 129.61 mW; 9 min 39 s at 4 jobs"
pdn_01,pdn_01_macro_feed.rst,69073,75811,107.676x269.190,49.95,placement (route_13's netlist with the new grid),1.4,0.0,not run,0 (global route trial),not run,not run,not run,2.30,2.10,"macro stripes fed at five points to M8 straps over the macros, rail ends beside macros stacked; place_ir at Liberty macro power: macros VDD 1.66%, VSS 1.76% (route_13's grid 6.57%, 5.11%); place_ir_budget 2.09% and 1.73%; estimate"
place_09,place_09_bus_stations.rst,69073,75811,107.676x269.190,49.95,placement (route_13's netlist with held bus registers),0.4,0.0,not run,0 (global route trial),not run,not run,not run,not run,not run,"stations, holding queue, fill and victim registers held at the bus plan's positions through global placement; every station within 4.3 um of the plan; hit-path station step 145 um against 140 planned (route_13: 250)"
cts_03,cts_03_macro_lead_trim.rst,69073,85355,107.676x269.190,49.95,clock tree and hold (route_13's placement),-0.3,not run,2.9,not run,not run,not run,not run,not run,not run,"macro clock buffers fed through trimmed delay chains from earlier tree nets: SS lead 36.9 to 45.4 ps on all 38 pins, estimated parasitics (route_13: 15.2 to 113.7, 17 outside)"
route_14,route_14_release.rst,69541,77360,107.892x269.730,49.93,"GDS from a clean clone (make signoff, commit b1bbf4d flow); full sign-off SIGNOFF FAIL",6.2,0.0,-2.0,0,"0 router violations, 0 after the ECO route; DRC clean in 60 of 297 windows; LVS and routing: one VDD to VSS short on M7",13090.2,0.50,2.14,1.97,"RTL change for the two wait bounds, macro feed grid, held bus stations, trimmed macro clocks; fails lvs and routing (short beside the keep-out), electrical (20 slew pins at SS), slack (hold -2.0 ps at FF), ir (stale pending row; drop met), outline grown by 0.4%; flow 2 h 42 min"
route_15,route_15_release.rst,69541,77374,107.676x269.190,50.14,"GDS from a clean clone (make gds at commit cb69f11 to the ECO; make fix and make signoff at 50cdfeb); full sign-off SIGNOFF PASS",3.6,0.0,2.2,0,"0 router violations, 0 after the ECO and last-ECO routes; DRC clean in 60 of 297 windows; LVS and routing clean",13086.7,0.45,1.81,1.86,"RTL mends of the recent-install buffer and the cut-off APB write (33bb8e2); grid without supply contact; last ECO: nets renamed before extraction, 2 slew buffers on scan-enable nets, one SLVT swap for setup, one RVT swap for shift hold; views handed off; make signoff 79 min"
