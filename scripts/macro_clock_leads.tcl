# Lead of each macro clock pin on the clk register mean at one corner, with the
# clock report's reading (midway between early and late arrival), and by macro group

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/clock.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_timing_views $corner
read_db $odb
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $threads
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/func.sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc midway_ps {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || [string match *INF $early] || [string match *INF $late]} {
        error "no clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

# register mean
set times {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [tree_clock_source $iterm] ne "clk"} continue
    lappend times [midway_ps [$inst getName]/CLK]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "macro_clock_leads %s on %s, %s, register mean %.1f ps over %d registers" $corner \
    [file tail $odb] [expr {$spef ne "" ? "SPEF [file tail $spef]" : "estimated parasitics"}] $mean [llength $times]]

# pins and groups
set groups {}
foreach entry [macro_clock_pins $block] {
    lassign $entry name pin
    set lead [expr {$mean - [midway_ps $name/$pin]}]
    puts [format "lead %-45s %.1f" $name/$pin $lead]
    regexp {^([^.]+)} $name -> group
    dict lappend groups $group $lead
}
dict for {group leads} $groups {
    puts [format "group %-16s %2d pins %.1f to %.1f ps, mean %.1f" $group [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
        [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
}
