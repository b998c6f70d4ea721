source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# One corner a session. With several loaded, the model of each corner would take
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
read_timing_views $corner
read_db $::env(VIEWS_ODB)
set_thread_count $threads

# The port budgets are measured from the built tree, so the parasitics come first.
# They are read again after the constraints, because set_load reaches a net's
# reduced model only when the parasitics are read after it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef
report_parasitic_annotation

set output $::env(VIEW_OUTPUT)
switch -- [file extension $output] {
    .lib {
        set model [file join [file dirname $output] liberty_$corner.model]
        write_timing_model -library_name ${design}_$corner -cell_name $design $model
        set output_min [file rootname $output]_min.lib
        source $root/flow/msc_slice/views_port_tables.tcl
    }
    .sdc {
        write_sdc -no_timestamp $output
    }
    default {
        error "no view is written as $output"
    }
}
