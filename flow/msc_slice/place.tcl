source [file join [file dirname [info script]] setup.tcl]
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

# bus registers at the bus plan's positions
# Left to the placer, every register that faces a port went to that port's edge,
# stations included. The planned registers are spread over free sites in their
# boxes and held there through global placement, which places the rest round them.
source $root/flow/lib/stations.tcl
lassign [macro_row $block write] write_bottom write_top
lassign [macro_row $block return] return_bottom return_top
lassign [lmap value [[$block getCoreArea] ll] { expr {$value / 1000.0} }] core_x0 core_y0
lassign [lmap value [[$block getCoreArea] ur] { expr {$value / 1000.0} }] core_x1 core_y1
set column_width [expr {($core_x1 - $core_x0) / $lane_count}]
set occupied [occupied_sites $block]
set bit {\\?\[(\d+)\\?\]\$}
set slot {\\?\[(\d+)\\?\]}
set planned {}
set uses {}

# Each lane's queue slots and middle station share the strip above its write-line
# macro, a bit's four registers side by side, as the write-line data selects one.
set lane_registers {}
foreach entry [concat [registers_matching $block "^u_data_path\\.g_slot$slot\\.data$bit"] \
        [registers_matching $block "^u_data_path\\.middle_data$bit"]] {
    set bit_index [lindex $entry end]
    if {$bit_index < 512} {
        dict lappend lane_registers [expr {$bit_index / 64}] [list [lindex $entry 0] $bit_index]
    }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $column_width}]
    set insts [lmap entry [lsort -integer -index 1 [dict get $lane_registers $lane]] { lindex $entry 0 }]
    lappend planned {*}$insts
    lappend uses [place_in_box $block occupied [list $x0 $write_top [expr {$x0 + $column_width}] [expr {$write_top + 19.0}]] $insts]
}

# upper station below each lane's return-line macro
set upper {}
foreach entry [registers_matching $block "^response_data$bit"] {
    dict lappend upper [expr {[lindex $entry 1] / 64}] [lindex $entry 0]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $column_width}]
    lappend planned {*}[dict get $upper $lane]
    lappend uses [place_in_box $block occupied [list $x0 [expr {$return_bottom - 19.0}] [expr {$x0 + $column_width}] \
        [expr {$return_bottom - 9.0}]] [dict get $upper $lane]]
}

# The mesh request and response registers stay at the north edge over each
# lane's pins, and the request station just below them. Free, the request
# registers followed the queue south, 200 um from their port.
set north {}
foreach entry [concat [registers_matching $block "^request_data$bit"] \
        [registers_matching $block "^mesh_rsp_data$bit"]] {
    dict lappend north [expr {[lindex $entry 1] / 64}] $entry
}
set request_station {}
foreach entry [registers_matching $block "^u_data_path\\.station_data$bit"] {
    dict lappend request_station [expr {[lindex $entry 1] / 64}] [lindex $entry 0]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $column_width}]
    set insts [lmap entry [lsort -integer -index 1 [dict get $north $lane]] { lindex $entry 0 }]
    lappend planned {*}$insts {*}[dict get $request_station $lane]
    lappend uses [place_in_box $block occupied [list $x0 [expr {$return_top + 11.0}] [expr {$x0 + $column_width}] $core_y1] $insts]
    lappend uses [place_in_box $block occupied [list $x0 [expr {$return_top + 1.0}] [expr {$x0 + $column_width}] \
        [expr {$return_top + 11.0}]] [dict get $request_station $lane]]
}

# Fill and victim registers stand in the east lanes at the height of their pin
# groups, each bit in the order of its pin, since the port step is the tightest
# of either bus.
set fill [lmap entry [registers_matching $block "^fill_data$bit"] {
    list [lindex $entry 0] [port_pin_y $block mem_fill_data [lindex $entry 1]]
}]
set fill [lmap entry [lsort -integer -index 1 $fill] { lindex $entry 0 }]
lappend planned {*}$fill
lappend uses [place_in_box $block occupied [list [expr {$core_x0 + 6 * $column_width}] [expr {$return_bottom - 9.0}] \
    $core_x1 [expr {$return_top + 10.0}]] $fill]
set victim [lmap entry [registers_matching $block "^mem_req_data$bit"] {
    list [lindex $entry 0] [port_pin_y $block mem_req_data [lindex $entry 1]]
}]
set victim [lmap entry [lsort -integer -index 1 $victim] { lindex $entry 0 }]
lappend planned {*}$victim
lappend uses [place_in_box $block occupied [list [expr {$core_x0 + 5 * $column_width}] [expr {$write_bottom - 11.0}] \
    $core_x1 $write_top] $victim]
metric planned_registers [llength $planned]
metric planned_slot_use_max [format %.2f [tcl::mathfunc::max {*}$uses]]

# global placement, timing driven, with the pins
# Up to route_07 the placer ran with -skip_io, which leaves the pins out and turns
# timing-driven mode off. The mesh request register then sat 35 um from the south
# edge instead of at its north pins, and the upper station's select gates beside the
# middle station, 200 um south of their registers, on the worst path.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

foreach inst $planned {
    $inst setPlacementStatus PLACED
}

# scan chains by placement
set lengths [scan_stitch $block $scan_chains_clk]
metric scan_chain_lengths [join $lengths ,]
estimate_parasitics -placement
report_stage global_place

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_electrical
report_stage repair_design

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place

# Setup repair may swap a cell on a failing path to SLVT, as may the setup repairs
# of the later stages. The share is reported here, and the own check slvt_share
# holds the final database to the limit. The repair is bounded so that the stage
# keeps its time in CI while paths far beyond a cycle remain.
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
