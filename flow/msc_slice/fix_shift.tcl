source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/vt_swap.tcl

# Last ECO, shift mode: the ECO stage and fix.tcl time the functional mode, where
# the reset inputs' hold is a false path. In shift, apb_presetn is timed into its
# synchronizer (route_15: -0.16 ps at FF). Cells of the worst shift hold paths go
# to the slower twin of the same cell (flow/lib/vt_swap.tcl), which keeps every
# wire. The timing is the extraction that fix.tcl made of its written database.
set fix_hold_margin_ps 2
set fix_max_swaps 20

read_stage_built $build/5_4_fix.func.odb $root/flow/msc_slice/shift.sdc
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_4_fix.spef
}
report_stage fix_shift_start
set swaps [vt_swap_hold $fix_hold_margin_ps $fix_max_swaps]
metric fix_shift_hold_swaps [llength $swaps]
report_stage fix_shift
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/5_4_fix.shift_hold.rpt
write_metrics $build/5_4_fix.shift.metrics
write_db $build/5_4_fix.odb
