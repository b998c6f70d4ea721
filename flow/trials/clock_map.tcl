# trial: clock arrival of the clk registers by tree depth and by region of the die,
# before and (with TRIAL_SPLIT=1) after the hold stage's leaf split
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/clock_leaf.tcl
source $root/flow/lib/clock_ports.tcl
source $root/flow/trials/clock_trials.tcl
read_stage_built $::env(TRIAL_ODB) $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {[info exists ::env(TRIAL_SPLIT)] && $::env(TRIAL_SPLIT)} {
    puts "split: [split_long_leaf_nets $block BUFx8_ASAP7_75t_L 40.0 [expr {$::env(TRIAL_SPLIT) == 2}]]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set exempt {clk apb_pclk scan_en test_mode rst_n apb_presetn}
proc port_offsets {block exempt} {
    lassign [register_clock_arrivals $block clk] mean
    set offsets {in {} out {} both {}}
    dict for {name side} [port_register_sides $block $exempt] {
        set it [[$block findInst $name] findITerm CLK]
        if {$it eq "NULL" || [tree_clock_source $it] ne "clk"} continue
        dict lappend offsets $side [expr {[clock_arrival_ps $name/CLK] - $mean}]
    }
    dict for {side v} $offsets {
        if {![llength $v]} continue
        set over [llength [lmap x $v {expr {abs($x) > 50 ? 1 : [continue]}}]]
        set late [llength [lmap x $v {expr {$x > 0 ? 1 : [continue]}}]]
        puts [format "port registers %s: %d, min %+.1f max %+.1f, %d after the mean, %d over 50 ps" $side [llength $v] \
            [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v] $late $over]
    }
}
port_offsets $block $exempt
if {[info exists ::env(TRIAL_BALANCE)]} {
    puts "balance: [balance_leaf_drivers $block clk 50.0 {*}$::env(TRIAL_BALANCE)]"
    port_offsets $block $exempt
}
if {[info exists ::env(TRIAL_SUBTREES)]} {
    set result [port_inputs_subtrees $block $exempt {*}$::env(TRIAL_SUBTREES)]
    puts "subtrees: [lrange $result 0 2]"
    foreach r [lindex $result 3] { puts "  $r" }
    port_offsets $block $exempt
}
if {[info exists ::env(TRIAL_LEAVES)]} {
    lassign $::env(TRIAL_LEAVES) late_ps early_ps reach_um max_added
    puts "early leaves: [port_inputs_to_early_leaves $block $exempt $late_ps $early_ps $reach_um $max_added]"
    estimate_parasitics -placement
    port_offsets $block $exempt
}
if {[info exists ::env(TRIAL_PORTS)] && $::env(TRIAL_PORTS)} {
    lassign [port_registers_to_mean $block $exempt BUFx8_ASAP7_75t_L -15.0 0.0 15.0 30.0 16 0.3 60.0] \
        mean moved buffers gated report
    puts "ports: mean $mean moved $moved buffers $buffers gated_off $gated"
    foreach r [lrange $report 0 20] { puts "  $r" }
    estimate_parasitics -placement
    port_offsets $block $exempt
}
proc depth_of {iterm} {
    set depth 0
    set gated 0
    while 1 {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach c [$net getITerms] { if {[$c isOutputSignal]} { set driver $c } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} { set gated 1; set iterm [$inst findITerm CLK] } else { set iterm [$inst findITerm A] }
        incr depth
    }
    return [list $depth $gated]
}
set rows {}
set die [$block getDieArea]
set W [expr {[$die xMax] / $dbu}]
set H [expr {[$die yMax] / $dbu}]
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || ![$m isSequential] || [regexp {^ICG} [$m getName]]} continue
    set it [$inst findITerm CLK]
    if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
    if {[tree_clock_source $it] ne "clk"} continue
    set t [clock_arrival_ps [$inst getName]/CLK]
    lassign [depth_of $it] d g
    set b [$inst getBBox]
    set gx [expr {int(4 * [$b xMin] / $dbu / $W)}]
    set gy [expr {int(8 * [$b yMin] / $dbu / $H)}]
    # driver of the level above the leaf
    lappend rows [list $t $d $g $gx $gy [[$it getNet] getName]]
}
set all [lmap r $rows {lindex $r 0}]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "registers %d mean %.1f min %.1f max %.1f" [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
foreach key {depth gated} index {1 2} {
    set groups {}
    foreach r $rows { dict lappend groups [lindex $r $index] [lindex $r 0] }
    foreach k [lsort -integer [dict keys $groups]] {
        set v [dict get $groups $k]
        puts [format "%s %s: %d registers, mean %+.1f, min %+.1f, max %+.1f" $key $k [llength $v] \
            [expr {[tcl::mathop::+ {*}$v] / [llength $v] - $mean}] [expr {[tcl::mathfunc::min {*}$v] - $mean}] [expr {[tcl::mathfunc::max {*}$v] - $mean}]]
    }
}
puts "region map (mean offset ps / count), north at top, x in quarters, y in eighths"
for {set gy 7} {$gy >= 0} {incr gy -1} {
    set line ""
    for {set gx 0} {$gx < 4} {incr gx} {
        set v {}
        foreach r $rows { if {[lindex $r 3] == $gx && [lindex $r 4] == $gy} { lappend v [lindex $r 0] } }
        if {[llength $v]} {
            append line [format "  %+6.1f/%5d" [expr {[tcl::mathop::+ {*}$v] / [llength $v] - $mean}] [llength $v]]
        } else { append line "        -/    0" }
    }
    puts $line
}
