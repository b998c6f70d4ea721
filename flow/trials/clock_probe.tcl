# trial: clock arrivals of a register group against all registers, with their leaf nets
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/clock.tcl
read_stage_built $::env(TRIAL_ODB) $root/flow/msc_slice/func.sdc
source $root/flow/msc_slice/rc_fitted.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
lassign [register_clock_arrivals $block clk] mean low high count
puts [format "all clk registers: %d, mean %.1f, min %.1f, max %.1f" $count $mean $low $high]
foreach pattern $::env(TRIAL_PATTERNS) {
    set leaves {}
    set times {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set t [clock_arrival_ps [$inst getName]/CLK]
        lappend times $t
        set net [$iterm getNet]
        dict lappend leaves [$net getName] $t
    }
    if {![llength $times]} { puts "$pattern: none"; continue }
    puts [format "%s: %d registers, mean %.1f, min %.1f, max %.1f" $pattern [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict for {name ts} $leaves {
        set net [$block findNet $name]
        set xs {}; set ys {}; set driver ""
        foreach it [$net getITerms] {
            set b [[$it getInst] getBBox]
            lappend xs [expr {[$b xMin] / $dbu}]; lappend ys [expr {[$b yMin] / $dbu}]
            if {[$it isOutputSignal]} { set driver "[[$it getInst] getName] [[[$it getInst] getMaster] getName] ([format %.1f,%.1f [expr {[$b xMin]/$dbu}] [expr {[$b yMin]/$dbu}]])" }
        }
        puts [format "  leaf %s: %d of group at %.1f..%.1f ps; net %d pins, box x %.1f..%.1f y %.1f..%.1f; driver %s" $name [llength $ts] \
            [tcl::mathfunc::min {*}$ts] [tcl::mathfunc::max {*}$ts] [llength [$net getITerms]] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $driver]
    }
}
