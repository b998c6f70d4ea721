# Clock tree figures of msc_slice at one corner, held to the plan and the sign-off bars

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/clock.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/flow/msc_slice/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# bounds
# Registers on port paths stay within 5% of the period or 30 ps of their clock's
# mean arrival, whichever is larger, at every corner (the ASAP7 bar of sign-off).
set port_spread_share 0.05
set port_spread_least_ps 30.0
set clock_slew_limit_ps 60.0
set slew_corner TT
set macro_clock_pin_count 38
set macro_lead_ps 50.0
set macro_lead_tolerance_ps 15.0
set macro_lead_corner SS
# Ports without a port register: clocks are found from the constraints, scan_en
# and test_mode are held at 0 in this mode, and the two resets enter through
# synchronizers under a maximum delay.
set port_register_exempt {scan_en test_mode rst_n apb_presetn}
if {[info exists ::env(CLOCK_SETTINGS)]} {
    source $::env(CLOCK_SETTINGS)
}

set misses 0

proc pass {item detail} {
    puts "PASS $::corner $item: $detail"
}

proc miss {item detail} {
    global misses
    puts "MISS $::corner $item: $detail"
    incr misses
}

proc info_line {item detail} {
    puts "INFO $::corner $item: $detail"
}

proc ps {value} {
    return [format %.1f $value]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && ![regexp {^ICG} [$master getName]]}]
}

# A pin's rising clock edge, midway between its early and late arrival, with its slew
proc clock_pin_figures {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {$value eq "" || [string match *INF $value]} {
            error "no clock arrival at $pin_name"
        }
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    return [list [expr {($early + $late) / 2.0}] $slew]
}

# The port above a clock pin, through buffers, inverters and clock gates, and the
# gates on the way, as {port gates}. The port is empty where the trace stops.
proc clock_path {iterm} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set gate [regexp {^ICG} [[$inst getMaster] getName]]
        if {$gate} { lappend gates [$inst getName] }
        set iterm [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} break
    }
    return [list "" $gates]
}

# Sequential instances and macros that the given ports reach through combinational
# logic, forward from inputs or backward from outputs. The timer's get_fanout and
# get_fanin crash on this design, so the netlist is walked here.
proc logic_ends {ports direction} {
    set nets {}
    foreach bterm $ports {
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen {}
    set ends {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                dict set ends [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }
    return [dict values $ends]
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc run_report {} {
    global corner odb sdc spef kit root threads
    foreach file [concat [list $odb $sdc] [expr {$spef ne "" ? [list $spef] : {}}]] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # design at one corner
    read_timing_views $corner
    read_db $odb
    set block [ord::get_db_block]
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE"} continue
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend missing [$master getName]
        }
    }
    if {[llength $missing]} {
        error "no $corner timing view for [join [lsort -unique $missing] {, }]"
    }
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set_thread_count $threads

    # The SPEF follows the constraints, because a load set after it is timed wrongly.
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF [file tail $spef]"
    } else {
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }
    puts "clock_report $corner on [file tail $odb], [file tail $sdc], $parasitics"

    # clocks and their ports
    set clock_of_port {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_port [get_full_name $source] [get_name $clock]
        }
    }

    # The ports must drive a tree, not the registers themselves.
    dict for {port clock} $clock_of_port {
        set loads 0
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[is_register [$iterm getInst]]} { incr loads }
        }
        if {$loads > 0} {
            miss tree_$clock "port $port drives $loads registers directly, so no clock tree is built"
        }
    }

    # registers by clock
    set sinks {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            error "register [$inst getName] has no CLK pin"
        }
        set port [lindex [clock_path $iterm] 0]
        if {![dict exists $clock_of_port $port]} {
            error "register [$inst getName] is clocked from '$port', which carries no clock"
        }
        lassign [clock_pin_figures [$inst getName]/CLK] arrival slew
        dict set sinks [dict get $clock_of_port $port] [$inst getName] [list $arrival $slew]
    }

    # insertion delay, skew and slew
    # The timer's report_clock_skew fails with -clocks, so it reports every clock at once.
    sta::redirect_string_begin
    set failed [catch { report_clock_skew -setup } message]
    set skew_report [sta::redirect_string_end]
    if {$failed} {
        error "report_clock_skew: $message"
    }
    set skews {}
    set current ""
    foreach line [split $skew_report \n] {
        if {[regexp {^Clock (\S+)} $line -> current]} continue
        if {[regexp {^\s*(-?[\d.]+)\s+setup skew} $line -> value]} {
            dict set skews $current $value
        }
    }
    set means {}
    dict for {clock registers} $sinks {
        set arrivals [lmap {name figures} $registers { lindex $figures 0 }]
        lassign [statistics $arrivals] low mean high
        dict set means $clock $mean
        info_line insertion_$clock "[ps $low] min, [ps $mean] mean, [ps $high] max ps over [dict size $registers] registers"
        info_line register_skew_$clock "[ps [expr {$high - $low}]] ps, latest minus earliest register"

        if {![dict exists $skews $clock]} {
            error "report_clock_skew gives no setup skew for $clock"
        }
        set skew [dict get $skews $clock]
        info_line report_clock_skew_$clock "[ps $skew] ps setup skew as the timer reports it, with the setup uncertainty and clock gate pins"

        set worst_slew 0.0
        set worst_pin ""
        dict for {name figures} $registers {
            if {[lindex $figures 1] > $worst_slew} {
                set worst_slew [lindex $figures 1]
                set worst_pin $name/CLK
            }
        }
        set text "worst [ps $worst_slew] ps at $worst_pin"
        if {$corner ne $::slew_corner} {
            info_line clock_pin_slew_$clock $text
        } elseif {$worst_slew <= $::clock_slew_limit_ps} {
            pass clock_pin_slew_$clock "$text, limit [ps $::clock_slew_limit_ps] ps"
        } else {
            set over [llength [lmap {name figures} $registers { expr {[lindex $figures 1] > $::clock_slew_limit_ps ? 1 : [continue]} }]]
            miss clock_pin_slew_$clock "$text, limit [ps $::clock_slew_limit_ps] ps, $over pins over"
        }
    }

    # macro clock pins against the register mean
    if {![dict exists $means clk]} {
        error "no register on clk"
    }
    set leads {}
    set gated {}
    set macro_misses {}
    foreach entry [macro_clock_pins $block] {
        lassign $entry name pin net
        lassign [clock_path [[$block findInst $name] findITerm $pin]] port gates
        if {$port ne "clk"} {
            lappend macro_misses "$name/$pin is not on the clk tree"
            continue
        }
        # The RTL ties the macro clocks to clk, so a gate above one changes the function.
        if {[llength $gates]} {
            lappend gated "$name/$pin behind [join $gates {, }]"
        }
        lassign [clock_pin_figures $name/$pin] arrival slew
        lappend leads [list [expr {[dict get $means clk] - $arrival}] $name/$pin $slew]
    }
    if {[llength $leads] + [llength $macro_misses] != $::macro_clock_pin_count} {
        lappend macro_misses "[expr {[llength $leads] + [llength $macro_misses]}] macro clock pins, wanted $::macro_clock_pin_count"
    }
    if {[llength $leads]} {
        set sorted [lsort -real -index 0 $leads]
        lassign [statistics [lmap lead $leads { lindex $lead 0 }]] low mean high
        set text "[llength $leads] pins [ps $low] to [ps $high] ps before the clk register mean, [ps $mean] on average\
            (least at [lindex $sorted 0 1], most at [lindex $sorted end 1]), slew up to [ps [tcl::mathfunc::max {*}[lmap lead $leads { lindex $lead 2 }]]] ps"
        set bottom [expr {$::macro_lead_ps - $::macro_lead_tolerance_ps}]
        set top [expr {$::macro_lead_ps + $::macro_lead_tolerance_ps}]
        if {$corner ne $::macro_lead_corner} {
            info_line macro_clock_lead $text
        } elseif {$low >= $bottom && $high <= $top} {
            pass macro_clock_lead "$text, wanted [ps $bottom] to [ps $top]"
        } else {
            set off [llength [lmap lead $leads { expr {[lindex $lead 0] < $bottom || [lindex $lead 0] > $top ? 1 : [continue]} }]]
            lappend macro_misses "$text, wanted [ps $bottom] to [ps $top], $off pins outside"
        }
    }
    foreach text $macro_misses { miss macro_clock_lead $text }
    if {[llength $gated] == 0} {
        pass macro_clock_ungated "no clock gate between clk and any of the [llength $leads] macro clock pins"
    } else {
        foreach text [lrange $gated 0 9] { miss macro_clock_ungated $text }
        if {[llength $gated] > 10} { miss macro_clock_ungated "and [expr {[llength $gated] - 10}] more" }
    }

    # port registers: the first register from each input port and the last one to
    # each output port, through combinational logic
    set inputs {}
    set outputs {}
    set exempt [concat [dict keys $clock_of_port] $::port_register_exempt]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $exempt} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $bterm
        } else {
            lappend outputs $bterm
        }
    }
    info_line port_registers "traced from [llength $inputs] inputs and [llength $outputs] outputs, without [join $exempt {, }]"
    set port_registers {}
    set skipped {}
    foreach instance [concat [logic_ends $inputs forward] [logic_ends $outputs backward]] {
        if {[is_register $instance]} {
            dict set port_registers [$instance getName] 1
        } else {
            dict set skipped [[$instance getMaster] getName] 1
        }
    }
    if {[dict size $skipped]} {
        info_line port_registers "port paths also meet [join [lsort [dict keys $skipped]] {, }], which are not registers and are not counted"
    }
    if {![dict size $port_registers]} {
        error "no register on a port path"
    }
    dict for {clock registers} $sinks {
        set period [get_property [get_clocks $clock] period]
        set bar [expr {max($::port_spread_share * $period, $::port_spread_least_ps)}]
        set mean [dict get $means $clock]
        set offsets {}
        dict for {name figures} $registers {
            if {[dict exists $port_registers $name]} {
                lappend offsets [list [expr {abs([lindex $figures 0] - $mean)}] $name]
            }
        }
        if {![llength $offsets]} {
            info_line port_spread_$clock "no port register"
            continue
        }
        lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst worst_name
        set over [llength [lmap entry $offsets { expr {[lindex $entry 0] > $bar ? 1 : [continue]} }]]
        set text "[llength $offsets] port registers, worst [ps $worst] ps from the mean [ps $mean] ps at $worst_name/CLK, bar [ps $bar] ps"
        if {$over == 0} {
            pass port_spread_$clock $text
        } else {
            miss port_spread_$clock "$text, $over over"
        }
    }
}

if {[catch run_report message]} {
    puts "MISS $corner unreadable: $message"
    exit 2
}
if {$misses} {
    puts "clock_report $corner: $misses misses"
    exit 1
}
puts "clock_report $corner: all met"
exit 0
