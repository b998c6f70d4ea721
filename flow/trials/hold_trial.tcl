# Trial: the hold stage of flow/msc_slice/hold.tcl without its clock-net repair,
# on a clock-tree database whose long leaf nets were split, optionally with the
# chains ordered by clock leaf first. Not a flow stage; run by hand, for example
#   IN_ODB=build/trials/4_1_split.odb BLOCK_BUILD=build/trials/scanleaf SCAN_BY_LEAF=1 THREADS=8 \
#       openroad -exit -no_init -threads 8 flow/trials/hold_trial.tcl
# It writes 4_cts.odb and its reports into BLOCK_BUILD.
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
file mkdir $build

# hold repair settings
set hold_margin_ps 8
set hold_buffer_percent 30

read_stage_built $::env(IN_ODB) $root/flow/msc_slice/func.sdc
if {[info exists ::env(SCAN_BY_LEAF)] && $::env(SCAN_BY_LEAF)} {
    source $root/flow/lib/scan.tcl
    source $root/flow/lib/scan_by_leaf.tcl
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [scan_restitch_by_leaf [ord::get_db_block] $scan_chains_clk [expr {5 * $dbu}]] lengths removed
    puts "scan_by_leaf: lengths [join $lengths ,], removed $removed buffers"
    estimate_parasitics -placement
    report_stage restitch
}
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The long clock leaf nets were split before this stage (flow/trials/leaf_split.tcl),
# in place of the clock-net repair of flow/msc_slice/hold.tcl.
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
