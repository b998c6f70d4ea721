source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# hold repair settings
set hold_margin_ps 8
set hold_buffer_percent 30

read_stage_built $build/4_1_cts.odb $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Long clock leaf nets
# One tracker entry's gated registers spread over up to 144 um of the die's
# height on one leaf buffer. Each such net is split by location into groups of at
# most 40 um with a buffer each, so that every register passes the same number of
# buffers. A clock-net repair that buffers along the wire met the TT clock-pin
# slew too, but spread the registers over 212 ps at SS.
source $root/flow/lib/clock_leaf.tcl
lassign [split_long_leaf_nets $block BUFx8_ASAP7_75t_L 40.0] split_nets split_buffers
metric hold_leaf_nets_split $split_nets
metric hold_leaf_buffers $split_buffers
global_connect
detailed_placement

# Scan chains by clock leaf
# Chains stitched by placement alone cross between leaf buffers at every link,
# and hold repair then put most of its buffers on scan links.
source $root/flow/lib/scan.tcl
source $root/flow/lib/scan_by_leaf.tcl
lassign [scan_restitch_by_leaf $block $scan_chains_clk [expr {5 * $dbu}]] chain_lengths removed_buffers
puts "scan chains by clock leaf: lengths [join $chain_lengths ,], $removed_buffers scan buffers removed"
metric hold_scan_buffers_removed $removed_buffers
unset_case_analysis [get_ports scan_en]
set_cell_use
detailed_placement
estimate_parasitics -placement
report_stage clock_nets
repair_timing -setup -max_iterations 300

# Hold at the slow and the fast corner, with margin for timing in the parent. The
# scan chains need most of it at the fast corner, so the delay cells, which the
# kit's dont-use list bars, are freed here.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
report_stage hold_start
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $dont_use_cells]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/4_cts.hold.rpt
report_clock_skew > $build/4_cts.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts.electrical.rpt
write_layout_shapes $build/4_cts.shapes
write_metrics $build/4_cts.metrics
write_db $build/4_cts.odb
