source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/clock.tcl

# clock tree settings (kept here, since setup.tcl is an input of every stage)
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set macro_clock_lead_ps 50.0
set macro_clock_ps_per_um 0.3
set macro_clock_buffer BUFx8_ASAP7_75t_L
set gate_delay_buffer BUFx12f_ASAP7_75t_L
set gate_delay_ps 18.0
set gate_delay_threshold_ps 15.0
set macro_clock_max_um 50.0
set cts_repair_iterations 1000
read_views_two_corners
read_db $build/3_place.odb
set_cell_use
source $kit/setRC.tcl
# Wire estimates fitted to the kit's extraction. The clock value is the routed clock
# nets' average with their vias (41.8 ohm/um), where the platform's M5 layer value
# (19.3 ohm/um), used before route_08, made the tree look faster than it routes.
source $root/flow/msc_slice/rc_fitted.tcl
read_sdc $root/flow/msc_slice/func.sdc
set_thread_count $threads
set block [ord::get_db_block]
# The flow frees scan_en, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The 38 macro clock pins leave the clk net before the tree is built, so that the
# tree builder balances registers only (it would put the macros on a tree of their
# own, clocked far from the registers). They are hung on the register tree after it.
set macro_pins [macro_clocks_off $block]
metric macro_clock_pins [llength $macro_pins]

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# The tree builder gives its upper nets a rule of double spacing, 788 nets here,
# many of them the gated clocks of the tracker's entries in the middle band. On
# route_04's global route, the detailed router's first iteration left 23% fewer
# violations over the first 60% of the die without them, so they are taken off.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
metric cts_spacing_rules_removed $ndr_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers behind early clock gates are brought toward the others' arrival.
lassign [delay_early_gated_branches $block $gate_delay_buffer $gate_delay_ps $gate_delay_threshold_ps] \
    target changes
estimate_parasitics -placement
metric ungated_register_mean_ps [format %.1f $target]
metric delayed_gates [llength $changes]
foreach entry $changes {
    puts [format "gate_delay %s: %d registers at %.1f ps, %d buffers" {*}$entry]
}

# Each macro gets its own clock buffer on the ungated register tree, at the point
# that brings its edge about macro_clock_lead_ps ahead of the registers, so that
# the macros' 50 ps hold on their inputs is met by the lead rather than by buffer
# chains. A macro's two clock pins take 50 fF, too much for a leaf net.
set macro_names [lsort -unique [lmap entry $macro_pins { lindex $entry 0 }]]
lassign [macro_clocks_on_tree $block $macro_names $macro_clock_buffer $macro_clock_lead_ps 10.0 \
    $macro_clock_ps_per_um $macro_clock_max_um] mean target chosen
estimate_parasitics -placement
metric clk_register_mean_ps [format %.1f $mean]
set leads {}
foreach entry $chosen {
    lassign $entry name net arrival lead distance
    puts [format "macro_clock %s from %s: %.1f ps, %.1f ps before the registers, %.1f um" \
        $name $net $arrival $lead $distance]
    lappend leads $lead
}
metric macro_clock_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
metric macro_clock_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
lassign [register_clock_arrivals $block clk] mean low high count
metric clk_insertion_ps [format %.1f $mean]
metric clk_register_spread_ps [format %.1f [expr {$high - $low}]]
detailed_placement
global_connect
report_stage cts_tree

# Port budgets follow the built tree: the constraints are read again with the
# tree marked as built, and repair runs against them.
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage cts_budgets

set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -max_iterations $cts_repair_iterations
detailed_placement
estimate_parasitics -placement
report_stage cts_setup
check_placement -verbose
global_connect
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/4_1_cts.setup.rpt
report_clock_skew > $build/4_1_cts.skew.rpt
write_metrics $build/4_1_cts.metrics
write_db $build/4_1_cts.odb
