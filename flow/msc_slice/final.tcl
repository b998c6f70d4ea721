source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

read_stage_built $build/5_5_shift.odb $root/flow/msc_slice/func.sdc
set block [ord::get_db_block]

# names: no net keeps an instance's name (flow/lib/names.tcl)
source $root/flow/lib/names.tcl
metric final_renamed_nets [rename_nets_named_as_instances $block]

# fill
# Decap cells carry metal that can break spacing to wires after routing, so the
# gaps get plain fill only, of each threshold voltage in use.
set fill_cells {}
foreach vt {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement
global_connect

write_verilog $build/6_final.v
write_def $build/6_final.def
write_db $build/6_final.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# timing with the kit's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final.spef
}
report_stage final
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/6_final.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.electrical.rpt
report_clock_skew > $build/6_final.skew.rpt
report_wire_length -summary -detailed_route

write_layout_shapes $build/6_final.shapes
write_metrics $build/6_final.metrics
