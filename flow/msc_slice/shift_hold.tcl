source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/vt_swap.tcl

# Shift-mode hold at FF on the last ECO's database, in a session with the FF
# corner alone, as sign-off times it. On route_15 this session read the worst
# shift hold at +0.3 ps where sign-off read -0.16 ps on the same path
# (apb_presetn into its synchronizer); the difference was not traced, so the
# margin is 1 ps. Cells of the worst hold
# paths go to the slower twin of the same cell, SLVT to LVT or LVT to RVT. The
# RVT cells' LEF is read here, since the earlier stages leave RVT out of the
# database; a cell whose twin has no LEF master is not swapped. A twin has the
# same footprint and pin shapes, so every wire stays as routed.
set shift_hold_margin_ps 1
set shift_max_swaps 20

suppress_message STA 1212
foreach file [concat [kit_liberty FF {L SL R}] [kit_macro_liberty]] {
    read_liberty $file
}
read_db $build/5_4_fix.func.odb
read_lef -library $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_cell_use
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/shift.sdc
set_thread_count $threads
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
read_spef $build/5_4_fix.spef

# The twin must have a LEF master as well as a Liberty cell.
rename vt_twin_cell vt_twin_liberty_cell
proc vt_twin_cell {name vt} {
    set cell [vt_twin_liberty_cell $name $vt]
    if {$cell eq "" || [[ord::get_db] findMaster [get_name $cell]] eq "NULL"} {
        return ""
    }
    return $cell
}

report_stage shift_start
set swaps [vt_swap_hold $shift_hold_margin_ps $shift_max_swaps]
metric shift_hold_swaps [llength $swaps]
report_stage shift
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/5_5_shift.hold.rpt
write_metrics $build/5_5_shift.metrics
write_db $build/5_5_shift.odb
