# Placement estimate of the routed database with the kit's values, for its Steiner length

source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
set data $::env(RC_FIT_BUILD)
set out $::env(RC_FIT_DIR)

read_timing_views SS
read_db $data/5_2_route.odb
set_cell_use
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/func.sdc
unset_case_analysis [get_ports scan_en]
set_thread_count $threads

estimate_parasitics -placement

set scene [sta::cmd_scene]
set total 0.0
set count 0
foreach net [get_nets *] {
    set total [expr {$total + [$net wire_capacitance $scene max] * 1e15}]
    incr count
}
set handle [open $out/placement_wire.txt w]
puts $handle "nets $count"
puts $handle "wire_capacitance_ff [format %.17g $total]"
close $handle
puts [format "placement_wire: %d nets, %.1f pF" $count [expr {$total / 1000}]]
