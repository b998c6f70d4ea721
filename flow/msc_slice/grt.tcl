source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# global routing settings
set grt_congestion_iterations 50
set grt_repair_iterations 500
# Margins for the error between the global-route estimate and the extraction
# after detailed routing. On route_09 the stage ended at -2.6 ps setup and
# -2.2 ps hold, with no slew over the limit, and sign-off on the same design
# (route_10) read -17.2 ps setup at SS, -7.7 ps hold at FF and 23 pins up to 361
# ps against the 320 ps slew limit (13% over). The setup margin covers the
# 14.6 ps gap; the slew margin the 13%. The hold repair had reached its 8 ps
# margin before the incremental reroute and lost 10.2 ps in it, so it runs once
# more after that reroute (the second pass below).
set setup_margin_ps 15
set hold_margin_ps 10
set slew_margin_percent 15

read_stage_built $build/4_cts.odb $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Resistance aware: critical nets go to the upper layers. On route_07's clock tree
# with the fitted estimates, the first global route read -130.3 ps this way and
# -167.0 ps without, at the same overflow (none) and 0.5% less track usage.
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion -verbose -resistance_aware \
    -congestion_report_file $build/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage grt_first

# Repair against global-route parasitics, rerouting only what changed. The
# second pass repairs what the first pass's reroute undid.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
foreach pass {1 2} {
    global_route -start_incremental
    repair_electrical -slew_margin $slew_margin_percent
    repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $grt_repair_iterations
    set_dont_use $slvt_cells
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
    unset_dont_use $slvt_cells
    set_dont_use [get_lib_cells $dont_use_cells]
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $build/5_1_grt.congestion_final.rpt
    estimate_parasitics -global_routing
    report_stage grt_pass$pass
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage grt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/5_1_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_grt.electrical.rpt
write_guides $build/5_1_grt.guide
write_layout_shapes $build/5_1_grt.shapes
write_metrics $build/5_1_grt.metrics
write_db $build/5_1_grt.odb
