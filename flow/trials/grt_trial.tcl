# trial: the first global route of the grt stage on a chosen database, to judge congestion
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
set odb $::env(TRIAL_ODB)
set out $::env(TRIAL_OUT)
set grt_args [expr {[info exists ::env(TRIAL_GRT)] ? $::env(TRIAL_GRT) : {}}]
read_stage_built $odb $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -verbose {*}$grt_args \
    -congestion_report_file $out.congestion.rpt
estimate_parasitics -global_routing
report_stage trial_grt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out.setup.rpt
