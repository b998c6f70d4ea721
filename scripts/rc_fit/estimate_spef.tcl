# Global-route estimate with the fitted layer values, as SPEF with and without vias

source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
set data $::env(RC_FIT_BUILD)
set out $::env(RC_FIT_DIR)

read_timing_views SS
read_db $data/5_1_grt.odb
set_cell_use
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/func.sdc
unset_case_analysis [get_ports scan_en]
set_thread_count $threads

# The flow keeps no copy of its incremental global route, so the placement is
# routed again. The settings are those that built route_07, without the grt
# stage's later -resistance_aware, because the fitted values rest on this route.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.15 M5 0.10 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -verbose

source $out/layers_fitted.tcl
estimate_parasitics -global_routing -spef_file $out/estimate.spef

# via resistance off
foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $cut -resistance 1e-9
}
estimate_parasitics -global_routing -spef_file $out/estimate_novia.spef
puts "estimate_spef: written"
