source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# hold repair settings
set hold_margin_ps 8
set hold_buffer_percent 30
# input-port registers on late branches
set port_exempt {clk apb_pclk scan_en test_mode rst_n apb_presetn}
set port_late_ps 5.0
set port_offset_ps -15.0
set port_root_um 80.0
set port_root_size 40
set port_min_depth 1
set port_max_um 100.0

read_stage_built $build/4_1_cts.odb $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Long clock leaf nets
# One tracker entry's gated registers spread over up to 144 um of the die's
# height on one leaf buffer. Each such net is split by location into groups of at
# most 40 um. Where the leaf driver is a buffer, each group gets a copy of it on
# the driver's input net, so that the registers pass as many buffers as before;
# behind a clock gate, each group gets a buffer on the gate's net. On route_08's
# tree (flow/trials/clock_map.tcl) a buffer for every group, one level down,
# spread the registers over 134.5 ps at SS, and copies over 124.8 ps. A clock-net
# repair that buffers along the wire met the TT clock-pin slew too, but spread
# the registers over 212 ps at SS.
source $root/flow/lib/clock_leaf.tcl
lassign [split_long_leaf_nets $block BUFx8_ASAP7_75t_L 40.0 1] split_nets split_buffers
metric hold_leaf_nets_split $split_nets
metric hold_leaf_buffers $split_buffers
global_connect
detailed_placement

# Input-port registers on late branches
# The tree builder's branches over the north-east corner clock the fill, response
# and request registers beside their pins up to 59 ps after the register mean
# (after the leaf split, on route_08's tree), and the input budgets start at the
# mean, so hold repair put a chain of delay cells behind each fill pin and the
# global route overflowed there (route_08). Input-port registers clocked more
# than port_late_ps after the mean get small trees of their own (a leaf buffer
# for each 16 registers, a root for each group of leaves), each root driven from
# the tree net that brings its registers nearest the mean plus port_offset_ps
# (flow/lib/clock.tcl).
source $root/flow/lib/clock.tcl
source $root/flow/lib/clock_ports.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [port_inputs_subtrees $block $port_exempt $port_late_ps $port_offset_ps \
    BUFx8_ASAP7_75t_L 30.0 16 BUFx12f_ASAP7_75t_L $port_root_um $port_root_size \
    $port_min_depth 0.2 $port_max_um 5.0 6] port_mean port_moved port_roots port_report
metric hold_port_registers_moved $port_moved
metric hold_port_roots $port_roots
foreach entry $port_report {
    puts [format "port_clock %s: %d registers at %s ps from %s" {*}$entry]
}

# Macro clocks trimmed to the lead
# The clock-tree stage hangs each macro's clock buffer on the tree net whose
# arrival is nearest the lead, and few nets are within reach, so on route_13 the
# leads spread from 13 to 109 ps at that stage. Here each buffer is driven again
# through a chain of delay buffers from an earlier net, trimmed once the leaf split
# and the port trees have set the register mean (flow/lib/clock_ports.tcl).
# The leads are read with the clock report's wire model, not the fitted one. On
# route_13 the report's estimate on the hold stage's database came 0 to 12 ps
# under the extracted leads of its final database, and the fitted estimate 22 ps
# over to 10 ps under. The lead is read at the late arrival, which carries the 5%
# derate of the constraints, so 47.5 ps here is 45 ps without it, about 50 ps
# once extracted.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set macro_lead_ps 47.5
set macro_trim_buffers {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
lassign [macro_clocks_trimmed $block $macro_lead_ps BUFx12f_ASAP7_75t_L $macro_trim_buffers \
    20.0 1.0 50.0 6] macro_mean macro_report
set leads {}
foreach entry $macro_report {
    puts [format "macro_clock %s from %s: %d buffers, first %s, %.1f ps, %.1f ps before the registers" {*}$entry]
    lappend leads [lindex $entry end]
}
metric hold_macro_clock_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
metric hold_macro_clock_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
source $root/flow/msc_slice/rc_fitted.tcl
estimate_parasitics -placement

lassign [register_clock_arrivals $block clk] mean low high
metric hold_clk_register_mean_ps [format %.1f $mean]
metric hold_clk_register_spread_ps [format %.1f [expr {$high - $low}]]
global_connect
detailed_placement
# the port budgets follow the new mean
read_sdc $root/flow/msc_slice/func.sdc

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
