# Trials, not in the flow: three ways to bring late registers toward the register
# mean that were run on route_08's tree with flow/trials/clock_map.tcl and left out
# (see the route_09 record). Source after flow/lib/clock.tcl and
# flow/lib/clock_ports.tcl.

# Port registers on the ungated clk tree whose edge lies more than tolerance_ps
# from their side's target are moved to clock buffers of their own. The target is
# the register mean plus input_offset_ps for registers that an input reaches
# (a register taken early needs no hold delay behind a pin whose budget starts
# at the mean) and plus output_offset_ps for registers that only drive outputs.
# The moved registers are grouped by side and location, and each group's buffer
# is driven from the ungated tree net that brings it nearest its target, as the
# macro clock buffers are. Registers behind a clock gate stay where they are and
# are counted. Returns {mean moved_registers buffers gated_off report}, with
# {buffer registers side target arrival_mean} in the report.
proc port_registers_to_mean {block exempt buffer_master input_offset_ps output_offset_ps tolerance_ps \
        group_um group_size ps_per_um max_um} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [register_clock_arrivals $block clk] mean
    set sides [port_register_sides $block $exempt]
    set ungated_nets [ungated_tree_nets $block clk]
    set ungated_ids {}
    foreach net $ungated_nets { dict set ungated_ids [$net getId] 1 }

    # registers to move, by side: {iterm x y}
    set moves {in {} out {}}
    set gated_off 0
    dict for {name side} $sides {
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[tree_clock_source $iterm] ne "clk"} continue
        set group [expr {$side eq "out" ? "out" : "in"}]
        set target [expr {$mean + ($group eq "in" ? $input_offset_ps : $output_offset_ps)}]
        set arrival [clock_arrival_ps $name/CLK]
        if {abs($arrival - $target) <= $tolerance_ps} continue
        if {![dict exists $ungated_ids [[$iterm getNet] getId]]} {
            incr gated_off
            continue
        }
        set box [$inst getBBox]
        dict lappend moves $group [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # candidate inputs on the ungated tree: {net x y arrival}
    set candidates {}
    foreach net $ungated_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
            if {[string match clkload* [$inst getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            set arrival [clock_arrival_ps [$inst getName]/[[$iterm getMTerm] getName]]
            lappend candidates [list $net [expr {$x / $dbu}] [expr {$y / $dbu}] $arrival]
        }
    }

    set master [[ord::get_db] findMaster $buffer_master]
    set buffers {}
    set index 0
    set moved 0
    foreach group {in out} {
        set pins [dict get $moves $group]
        if {![llength $pins]} continue
        set target [expr {$mean + ($group eq "in" ? $input_offset_ps : $output_offset_ps)}]
        foreach members [location_groups $pins [expr {$group_um * $dbu}] $group_size] {
            set xs [lmap p $members {lindex $p 1}]
            set ys [lmap p $members {lindex $p 2}]
            set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set name "port_clock_buffer_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "port_clock_$index"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach p $members {
                set iterm [lindex $p 0]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
            $buffer setPlacementStatus PLACED
            set registers [lmap p $members {set n "[[[lindex $p 0] getInst] getName]/CLK"}]
            dict set buffers $name [list $buffer [expr {$cx / $dbu}] [expr {$cy / $dbu}] 25.0 "" $registers $group $target]
            incr moved [llength $members]
            incr index
        }
    }

    # Each buffer's delay is first estimated and then measured from its registers,
    # and its driver is chosen again while its registers miss the target.
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        dict for {name entry} $buffers {
            lassign $entry buffer px py delay chosen registers group target
            if {$chosen ne ""} {
                set times [lmap pin $registers {clock_arrival_ps $pin}]
                set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                if {abs($arrival - $target) <= $tolerance_ps / 2.0} continue
                set delay [expr {$arrival - [lindex $chosen 3]}]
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
            if {$chosen eq "" || [[lindex $chosen 0] getId] != [[lindex $best 0] getId]} {
                set input [$buffer findITerm A]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect [lindex $best 0]
                incr changed
            }
            dict set buffers $name [list $buffer $px $py $delay $best $registers $group $target]
        }
        if {!$changed} break
        estimate_parasitics -placement
    }

    set report {}
    dict for {name entry} $buffers {
        lassign $entry buffer px py delay chosen registers group target
        set times [lmap pin $registers {clock_arrival_ps $pin}]
        lappend report [list $name [llength $registers] $group $target \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [[lindex $chosen 0] getName]]
    }
    return [list $mean $moved [dict size $buffers] $gated_off $report]
}

# The tree builder balances its branches by its own wire estimate, and the
# branches over crowded corners come out late: on route_08's placement the two
# over the north-east corner, which hold the fill, response and request registers
# beside their pins, clocked 700 registers 45 ps after the mean. Here each leaf
# driver (a buffer or clock gate whose output reaches registers, or a macro clock
# buffer) whose sinks miss their target by more than tolerance_ps is driven
# from the inner tree net that brings them nearest it: the register mean, or the
# macro lead ahead of it for macro buffers. A driver's own delay is measured, so
# only the choice of parent changes, and no cell is added. The choice is made
# again for three more rounds, since each move loads its new parent; a parent
# takes at most max_added new drivers a round, and ps_per_um estimates the delay
# of the wire to a parent's pin.
# Returns {mean_before spread_before mean_after spread_after moves}.
proc balance_leaf_drivers {block port macro_lead_ps tolerance_ps ps_per_um max_um max_added {late_only 0} {min_depth 0} {rounds 4}} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [register_clock_arrivals $block $port] mean_before low high
    set spread_before [expr {$high - $low}]
    set nets [ungated_tree_nets $block $port]
    set root [[$block findBTerm $port] getNet]

    # leaf drivers: {inst input_pin output_pin sinks macro}; inner nets: no register
    set drivers {}
    set inner {}
    foreach net $nets {
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![regexp {^ICG} [$master getName]])} {
                set has_register 1
            }
        }
        if {!$has_register && [$net getId] != [$root getId] && [net_depth $net] >= $min_depth} { lappend inner $net }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match clkload* [$inst getName]]} continue
            set gate [regexp {^ICG} [$master getName]]
            if {!$gate && ![regexp {^BUF} [$master getName]]} continue
            set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set macro [string match macro_clock_buffer_* [$inst getName]]
            if {$macro} {
                set sinks {}
                foreach load [[$output getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} {
                        lappend sinks [[$load getInst] getName]/[[$load getMTerm] getName]
                    }
                }
            } else {
                # a driver is a leaf driver when its own output net holds registers
                set direct 0
                foreach load [[$output getNet] getITerms] {
                    set m [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$m isSequential] && ![regexp {^ICG} [$m getName]]} { set direct 1 }
                }
                if {!$direct && !$gate} continue
                set sinks [registers_below [$output getNet]]
            }
            if {![llength $sinks]} continue
            lappend drivers [list $inst [[$iterm getMTerm] getName] $sinks $macro]
        }
    }

    set moves 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [register_clock_arrivals $block $port] mean
        # candidate inputs on inner nets: {net x y arrival}
        set candidates {}
        foreach net $inner {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} continue
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} continue
                lappend candidates [list $net [expr {$x / $dbu}] [expr {$y / $dbu}] \
                    [clock_arrival_ps [$inst getName]/[[$iterm getMTerm] getName]]]
            }
        }
        set changed 0
        set added {}
        foreach driver $drivers {
            lassign $driver inst pin sinks macro
            set target [expr {$mean - ($macro ? $macro_lead_ps : 0.0)}]
            set times [lmap sink $sinks {clock_arrival_ps $sink}]
            set sink_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {abs($sink_mean - $target) <= $tolerance_ps} continue
            if {$late_only && $sink_mean < $target} continue
            set input [$inst findITerm $pin]
            set current [$input getNet]
            set delay [expr {$sink_mean - [clock_arrival_ps [$inst getName]/$pin]}]
            lassign [$input getAvgXY] ok px py
            set px [expr {$px / $dbu}]
            set py [expr {$py / $dbu}]
            set best ""
            set best_cost [expr {abs($sink_mean - $target) - 0.5 * $tolerance_ps}]
            foreach candidate $candidates {
                lassign $candidate net x y arrival
                if {[$net getId] == [$current getId]} continue
                if {[dict exists $added [$net getId]] && [dict get $added [$net getId]] >= $max_added} continue
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance > $max_um} continue
                set predicted [expr {$arrival + $delay + $ps_per_um * $distance}]
                set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $candidate
                }
            }
            if {$best eq ""} continue
            if {[driver_below [lindex $best 0] $inst]} continue
            $input disconnect
            $input connect [lindex $best 0]
            dict incr added [[lindex $best 0] getId]
            incr changed
        }
        incr moves $changed
        if {!$changed} break
        estimate_parasitics -placement
    }
    lassign [register_clock_arrivals $block $port] mean_after low high
    return [list $mean_before $spread_before $mean_after [expr {$high - $low}] $moves]
}

# whether the net lies in the clock subtree that inst drives (a loop if connected)
proc driver_below {net inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set up [$driver getInst]
        if {[$up getId] == [$inst getId]} { return 1 }
        set master [$up getMaster]
        set input [$up findITerm [expr {[regexp {^ICG} [$master getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Input-port registers clocked after the register mean need a delay behind their
# pins, since the input budgets start at the mean; along the north-east edge,
# where the fill registers sit on late branches, those delay chains crowded the
# global route (route_08). Each input-port register on the ungated tree whose
# edge lies more than late_ps after the mean is moved to the earliest ungated
# leaf net within reach_um whose registers are clocked at least early_ps before
# the mean, if there is one; a leaf takes at most max_added registers, so that
# its own arrival barely moves. No cell is added. Returns {mean late moved},
# the registers found late and those moved.
proc port_inputs_to_early_leaves {block exempt late_ps early_ps reach_um max_added} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [register_clock_arrivals $block clk] mean
    # ungated leaf nets: {net x y register_mean}
    set leaves {}
    foreach net [ungated_tree_nets $block clk] {
        set times {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
            lappend times [clock_arrival_ps [$inst getName]/[[$iterm getMTerm] getName]]
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        if {![llength $times]} continue
        set t [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$t > $mean - $early_ps} continue
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $t]
    }
    set late 0
    set moved 0
    set added {}
    dict for {name side} [port_register_sides $block $exempt] {
        if {$side eq "out"} continue
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[tree_clock_source $iterm] ne "clk"} continue
        set arrival [clock_arrival_ps $name/CLK]
        if {$arrival <= $mean + $late_ps} continue
        incr late
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net lx ly t
            if {abs($lx - $x) + abs($ly - $y) > $reach_um} continue
            if {[dict exists $added [$net getId]] && [dict get $added [$net getId]] >= $max_added} continue
            if {$best eq "" || $t < [lindex $best 3]} { set best $leaf }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect [lindex $best 0]
        dict incr added [[lindex $best 0] getId]
        incr moved
    }
    return [list $mean $late $moved]
}
