source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/power.tcl
set_thread_count $threads

# placed design at the typical corner, where the limit is judged
read_timing_views TT
read_db $build/3_place.odb
set_cell_use
read_sdc $root/flow/msc_slice/func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance; these are the values of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cell power from a 20% toggle rate at the inputs and the clocks as constrained;
# no clock tree yet. Each macro draws its Liberty power, as the sign-off check
# does, or with IR_MACRO_POWER=budget the specification's 2 and 3 mW. The solver
# adds a power set by set_pdnsim_inst_power to what the Liberty view gives, so
# the budget is set as its difference from the Liberty power.
set_power_activity -input -activity 0.2
set macro_mode [expr {[info exists ::env(IR_MACRO_POWER)] ? $::env(IR_MACRO_POWER) : "liberty"}]
if {$macro_mode ni {liberty budget}} {
    error "IR_MACRO_POWER must be liberty or budget, not $macro_mode"
}
set budget_power {fakeregfile_64x64 0.002 fakeregfile_128x64 0.003}
set macro_names {}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    dict set macro_names [$inst getName] 1
    set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    if {$macro_mode eq "budget"} {
        set power [dict get $budget_power $master]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power - $liberty_power}]
    } else {
        set power $liberty_power
    }
    set macro_total [expr {$macro_total + $power}]
}
set out $build/3_place_ir[expr {$macro_mode eq "budget" ? "_budget" : ""}]
file mkdir $out
report_power > $out/power.rpt
# design_power gives internal, switching, leakage and total for the whole design,
# then the sequential, combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
metric ir_cell_power_mw [format %.1f [expr {1000 * $cell_power}]]
metric ir_macro_power_mw [format %.1f [expr {1000 * $macro_total}]]

# Bumps: a 35 um square array with VDD and VSS in a checkerboard, so that each
# rail's bumps stand 50 um apart on the diagonal, each with a 16 um landing pad.
# The array starts half a pitch inside the die's lower-left corner. The supply
# enters at points on the rail's M9 straps under each pad, 4 um apart, not at one
# point per bump.
set bump_pitch 35.0
set pad_size 16.0
set point_step 4.0
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set sources_toml [open $out/sources.toml w]
foreach {net_name parity volts} [list VDD 0 $supply_volts VSS 1 0.0] {
    set net [$block findNet $net_name]
    set straps [net_straps $net M9 1000]
    set points {}
    for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
        for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set bump_x [expr {($column + 0.5) * $bump_pitch}]
            set bump_y [expr {($row + 0.5) * $bump_pitch}]
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2.0 / $dbu}]
                if {abs($x - $bump_x) > $pad_size / 2.0} continue
                for {set y [expr {$bump_y - $pad_size / 2.0 + $point_step / 2.0}]} {$y < $bump_y + $pad_size / 2.0} {set y [expr {$y + $point_step}]} {
                    if {$y > $y0 / double($dbu) && $y < $y1 / double($dbu)} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
    }
    set source_file $out/$net_name.sources
    set handle [open $source_file w]
    foreach point $points {
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" {*}$point $strap_width $volts]
    }
    close $handle
    puts $sources_toml "sources.$net_name = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"
    metric ir_[string tolower $net_name]_feed_points [llength $points]

    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out/$net_name.voltage.csv
    # The solver gives a macro no terminal on its M4 supply stripes and draws its
    # whole current at one node, so the macros are reported apart from the cells.
    set worst [dict create cell 0.0 macro 0.0]
    set handle [open $out/$net_name.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set kind [expr {[dict exists $macro_names [lindex $fields 0]] ? "macro" : "cell"}]
        set drop [expr {abs($volts - [lindex $fields end])}]
        if {$drop > [dict get $worst $kind]} {
            dict set worst $kind $drop
        }
    }
    close $handle
    set rail [string tolower $net_name]
    foreach kind {cell macro} {
        set drop [dict get $worst $kind]
        metric ir_${rail}_${kind}_drop_mv [format %.2f [expr {1000 * $drop}]]
        metric ir_${rail}_${kind}_drop_pct [format %.2f [expr {100 * $drop / $supply_volts}]]
    }
}
close $sources_toml
write_metrics $out/metrics
