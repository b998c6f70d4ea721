# Extraction of a routed database in a session of its own, so that the session
# that routes keeps the router's patches (extract_parasitics takes them off the
# wires it reads). Reads EXTRACT_ODB, writes EXTRACT_SPEF.
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
    if {![info exists ::env($name)]} {
        error "extract.tcl needs $name"
    }
}
read_db $::env(EXTRACT_ODB)
# The database carries the via resistances that the estimate stages set
# (rc_fitted.tcl, scaled up for the global route); extraction takes the kit's
# values, as the final stage and sign-off do. Without this line the ECO stage read
# route_09 at -53.1 ps where the final stage and sign-off read -17.2 ps.
# One Liberty file gives the command units that setRC.tcl needs.
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_ODB)] to [file tail $::env(EXTRACT_SPEF)]"
