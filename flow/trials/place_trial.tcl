# Trial: the placement stage with extra global placement options (TRIAL_GPL, TRIAL_DENSITY),
# followed by a first global route of the placed database with the clock nets left out.
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
set trial_gpl [expr {[info exists ::env(TRIAL_GPL)] ? $::env(TRIAL_GPL) : {}}]
if {[info exists ::env(TRIAL_DENSITY)]} { set place_density $::env(TRIAL_DENSITY) }
puts "trial: density $place_density gpl {$trial_gpl}"
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/scan.tcl
read_stage $build/2_floorplan.odb $root/flow/msc_slice/func.sdc
# wire estimates fitted to the kit's extraction, in place of the platform's
source $root/flow/msc_slice/rc_fitted.tcl
set block [ord::get_db_block]

# The functional constraints hold scan_en at 0, and repair leaves a constant net
# alone. The flow frees it, so that its 16,000 loads get a buffer tree; sign-off
# holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# SLVT stays out of buffering and port repair and is released for setup repair only.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# global placement, timing driven, with the pins
# Up to route_07 the placer ran with -skip_io, which leaves the pins out and turns
# timing-driven mode off. The mesh request register then sat 35 um from the south
# edge instead of at its north pins, and the upper station's select gates beside the
# middle station, 200 um south of their registers, on the worst path.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven {*}$trial_gpl

# scan chains by placement
set lengths [scan_stitch $block $scan_chains_clk]
metric scan_chain_lengths [join $lengths ,]
estimate_parasitics -placement
report_stage global_place

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
report_stage repair_design

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place

# Setup repair may swap a cell on a failing path to SLVT, the only place SLVT
# enters, and its share is reported against the limit. The repair is bounded so
# that the stage keeps its time in CI while paths far beyond a cycle remain.
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells $dont_use_cells]
repair_timing -setup -max_iterations $place_repair_iterations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage place

set share [dict get $metrics place_slvt_share]
if {$share > $slvt_share_limit} {
    puts "warning: SLVT share [format %.1f [expr {100 * $share}]]% is over the limit of [expr {100 * $slvt_share_limit}]%"
}

# Buffers and resized cells join the supply nets by the floorplan's global
# connection rules, which the database keeps.
global_connect

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/3_place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/3_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place.electrical.rpt
report_design_area
write_layout_shapes $build/3_place.shapes
write_metrics $build/3_place.metrics
write_sdc -no_timestamp $build/3_place.sdc
write_db $build/3_place.odb

# trial: first global route on the placed database, clock nets left out, to judge congestion
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} { $net setSpecial }
}
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -verbose -resistance_aware \
    -congestion_report_file $build/trial_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage trial_grt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/trial_grt.setup.rpt

