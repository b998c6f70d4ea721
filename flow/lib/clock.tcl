# clock tree helpers: the macro clock pins, and arrivals read from the timer

# macro clock pins as {instance pin net}
proc macro_clock_pins {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {wclk rclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "macro [$inst getName] has no $pin pin"
            }
            lappend found [list [$inst getName] $pin [$iterm getNet]]
        }
    }
    return $found
}

# Takes the macro clock pins off their nets, so that the tree builder sees only
# registers and clock gates. Returns {instance pin net} for each.
proc macro_clocks_off {block} {
    set pins [macro_clock_pins $block]
    foreach entry $pins {
        lassign $entry name pin net
        if {$net eq "NULL"} {
            error "macro clock pin $name/$pin is on no net"
        }
        [[$block findInst $name] findITerm $pin] disconnect
    }
    return $pins
}

# late arrival of a rising clock edge at a pin, in ps, at the session's corner
proc clock_arrival_ps {pin_name} {
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at $pin_name"
    }
    return [sta::time_sta_ui [sta::time_ui_sta $arrival]]
}

# mean and spread of the rising-edge arrival at the registers of one clock port
proc register_clock_arrivals {block clock_port} {
    set times {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[regexp {^ICG} [$master getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        if {[tree_clock_source $iterm] ne $clock_port} continue
        lappend times [clock_arrival_ps [$inst getName]/CLK]
    }
    if {![llength $times]} {
        error "no register on $clock_port"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# nets of the tree below a clock port that no clock gate separates from it
proc ungated_tree_nets {block port} {
    set root [[$block findBTerm $port] getNet]
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found [$output getNet]
            lappend queue [$output getNet]
        }
    }
    return $found
}

# Each macro gets a clock buffer beside its clock pins, driven from the ungated
# register tree at the point that brings its edge about lead_ps ahead of the
# registers' mean arrival. The buffer's delay is first estimated and then
# measured, and the choice is made again for macros that miss the lead by more
# than tolerance_ps.
proc macro_clocks_on_tree {block macros buffer_master lead_ps tolerance_ps ps_per_um max_um} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [register_clock_arrivals $block clk] mean
    set target [expr {$mean - $lead_ps}]

    # inputs on the ungated tree: {net x y arrival}
    set candidates {}
    foreach net [ungated_tree_nets $block clk] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            set arrival [clock_arrival_ps [$inst getName]/[[$iterm getMTerm] getName]]
            lappend candidates [list $net [expr {$x / $dbu}] [expr {$y / $dbu}] $arrival]
        }
    }
    if {![llength $candidates]} {
        error "the clock tree has no buffer nets"
    }

    # one buffer a macro, at the middle of its two clock pins
    set master [[ord::get_db] findMaster $buffer_master]
    set buffers {}
    set index 0
    foreach name $macros {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach pin {wclk rclk} {
            lassign [[$inst findITerm $pin] getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set px [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
        set py [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]
        set box [$inst getBBox]
        set west [expr {abs($px - [$box xMin]) < abs($px - [$box xMax])}]
        set halo [expr {round(1.5 * $dbu)}]
        set bx [expr {$west ? [$box xMin] - $halo - [$master getWidth] : [$box xMax] + $halo}]
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
        $buffer setLocation [expr {int($bx)}] [expr {int($py)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "macro_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$inst findITerm wclk] connect $net
        [$inst findITerm rclk] connect $net
        dict set buffers $name [list $buffer [expr {$px / $dbu}] [expr {$py / $dbu}] 25.0 ""]
        incr index
    }

    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        dict for {name entry} $buffers {
            lassign $entry buffer px py delay chosen
            if {$chosen ne ""} {
                set lead [expr {$mean - [clock_arrival_ps $name/wclk]}]
                if {abs($lead - $lead_ps) <= $tolerance_ps} continue
                set delay [expr {[clock_arrival_ps $name/wclk] - [lindex $chosen 3]}]
            }
            set best ""
            set best_cost 1e9
            foreach candidate $candidates {
                lassign $candidate net x y arrival
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance > $max_um} continue
                set cost [expr {abs($arrival + $delay - $target) + $ps_per_um * $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $candidate
                }
            }
            if {$best eq ""} {
                error "no ungated tree net within $max_um um of $name"
            }
            [$buffer findITerm A] connect [lindex $best 0]
            dict set buffers $name [list $buffer $px $py $delay $best]
            incr changed
        }
        if {!$changed} break
        estimate_parasitics -placement
    }

    set report {}
    dict for {name entry} $buffers {
        lassign $entry buffer px py delay chosen
        lappend report [list $name [[lindex $chosen 0] getName] [clock_arrival_ps $name/wclk] \
            [expr {$mean - [clock_arrival_ps $name/wclk]}] \
            [expr {abs([lindex $chosen 1] - $px) + abs([lindex $chosen 2] - $py)}]]
    }
    return [list $mean $target $report]
}

# registers below a net, through clock buffers and inverters: {instance/CLK ...}
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# The tree builder clocks the registers behind some clock gates well before the
# others. Each such gate gets buffers in series at its output, which delay its
# registers toward the ungated registers' mean and leave the gate's own clock pin
# where it is. Returns {gate registers mean_before buffers} for each gate changed.
proc delay_early_gated_branches {block buffer_master buffer_ps threshold_ps} {
    set ungated {}
    foreach net [ungated_tree_nets $block clk] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![regexp {^ICG} [$master getName]] && ![$master isBlock]} {
                lappend ungated [clock_arrival_ps [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    set changes {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [tree_clock_source [$inst findITerm CLK]] eq "clk"} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set registers [registers_below $output]
        if {![llength $registers]} continue
        set times [lmap pin $registers { clock_arrival_ps $pin }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set count [expr {int(round(($target - $mean) / $buffer_ps))}]
        if {$target - $mean < $threshold_ps || $count < 1} continue
        lassign [[$gate findITerm GCLK] getAvgXY] ok x y
        set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        for {set index 0} {$index < $count} {incr index} {
            set net [[$gate findITerm GCLK] getNet]
            insert_buffer -net [$net getName] -buffer_cell $buffer_master \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name "gate_delay_[$gate getName]_$index"
        }
        lappend changes [list [$gate getName] [llength $registers] $mean $count]
    }
    return [list $target $changes]
}

# the port whose net reaches this clock pin through clock gates and a built tree
proc tree_clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    error "clock path deeper than 64 cells at [[$iterm getInst] getName]"
}
