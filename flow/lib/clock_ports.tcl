# clock helpers of the hold stage: port registers and their own small trees
# (sourced after flow/lib/clock.tcl)

# Registers that the ports reach through combinational logic, forward from the
# inputs and backward from the outputs, as a dict of instance name to side (in,
# out or both). The clock ports and the exempt ports (mode, scan enable and the
# asynchronous resets) are left out. The netlist is walked, as the timer's
# get_fanout and get_fanin crash on this design.
proc port_register_sides {block exempt} {
    set sides {}
    foreach direction {forward backward} {
        set nets {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $exempt} continue
            set input [expr {[$bterm getIoType] eq "INPUT"}]
            if {$input != ($direction eq "forward")} continue
            if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
        }
        set side [expr {$direction eq "forward" ? "in" : "out"}]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            if {[$net getSigType] eq "CLOCK"} continue
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[regexp {^ICG} [$master getName]]} continue
                    set name [$inst getName]
                    if {[dict exists $sides $name] && [dict get $sides $name] ne $side} {
                        dict set sides $name both
                    } else {
                        dict set sides $name $side
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $sides
}

# groups of at most size pins, each spanning at most limit (dbu, half perimeter),
# by recursive bisection along the longer side; pins are {item x y}
proc location_groups {pins limit size} {
    set xs [lmap p $pins {lindex $p 1}]
    set ys [lmap p $pins {lindex $p 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($w + $h <= $limit && [llength $pins] <= $size) || [llength $pins] <= 1} {
        return [list $pins]
    }
    set index [expr {$w > $h ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $size] \
                [location_groups [lrange $sorted $half end] $limit $size]]
}

# number of cells between a clock net and its port
proc net_depth {net} {
    set depth 0
    while {$depth < 64} {
        if {[llength [$net getBTerms]]} { return $depth }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $depth }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $depth }
        set net [$input getNet]
        incr depth
    }
    return $depth
}

# Input-port registers on late branches get a small tree of their own.
# Each input-port register on the ungated clk tree whose edge lies more than
# late_ps after the register mean leaves its leaf net. The registers are grouped
# by location (at most leaf_size registers within leaf_um), each group gets a leaf
# buffer, and the leaf buffers are grouped again (at most root_size within root_um)
# under a root buffer. Each root is driven from the inner tree net that brings its
# registers to the mean plus offset_ps: the choice is made from measured arrivals,
# the root's own delay measured again after each connection, for up to rounds
# rounds, and the best connection seen is kept. Returns {mean late roots report},
# with {root registers arrival_mean source} in the report.
proc port_inputs_subtrees {block exempt late_ps offset_ps leaf_master leaf_um leaf_size \
        root_master root_um root_size min_depth ps_per_um max_um tolerance_ps rounds} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [register_clock_arrivals $block clk] mean
    set target [expr {$mean + $offset_ps}]
    set ungated_ids {}
    foreach net [ungated_tree_nets $block clk] { dict set ungated_ids [$net getId] 1 }
    set pins {}
    dict for {name side} [port_register_sides $block $exempt] {
        if {$side eq "out"} continue
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {![dict exists $ungated_ids [[$iterm getNet] getId]]} continue
        if {[clock_arrival_ps $name/CLK] <= $mean + $late_ps} continue
        set box [$inst getBBox]
        lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $pins]} {
        return [list $mean 0 0 {}]
    }
    # inner nets of the ungated tree, before any change
    set inner {}
    foreach net [ungated_tree_nets $block clk] {
        if {[llength [$net getBTerms]]} continue
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} { set has_register 1; break }
        }
        if {!$has_register && [net_depth $net] >= $min_depth} { lappend inner $net }
    }

    set leaf_cell [[ord::get_db] findMaster $leaf_master]
    set root_cell [[ord::get_db] findMaster $root_master]
    set leaves {}
    set index 0
    foreach group [location_groups $pins [expr {$leaf_um * $dbu}] $leaf_size] {
        set xs [lmap p $group {lindex $p 1}]
        set ys [lmap p $group {lindex $p 2}]
        set cx [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set cy [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        set buffer [odb::dbInst_create $block $leaf_cell "port_clock_leaf_$index"]
        set net [odb::dbNet_create $block "port_clock_leaf_${index}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach p $group {
            [lindex $p 0] disconnect
            [lindex $p 0] connect $net
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend leaves [list $buffer $cx $cy [lmap p $group {set n "[[[lindex $p 0] getInst] getName]/CLK"}]]
        incr index
    }
    set roots {}
    set index 0
    foreach group [location_groups $leaves [expr {$root_um * $dbu}] $root_size] {
        set xs [lmap p $group {lindex $p 1}]
        set ys [lmap p $group {lindex $p 2}]
        set cx [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set cy [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        set buffer [odb::dbInst_create $block $root_cell "port_clock_root_$index"]
        set net [odb::dbNet_create $block "port_clock_root_${index}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set registers {}
        foreach leaf $group {
            [[lindex $leaf 0] findITerm A] connect $net
            lappend registers {*}[lindex $leaf 3]
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        # {buffer x y registers best_error best_net}
        lappend roots [list $buffer [expr {$cx / $dbu}] [expr {$cy / $dbu}] $registers 1e9 ""]
        incr index
    }

    # candidate pins on the inner nets: {net x y}
    set candidates {}
    foreach net $inner {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            lappend candidates [list $net [expr {$x / $dbu}] [expr {$y / $dbu}] "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    # first connection: the nearest candidate
    set updated {}
    foreach root $roots {
        lassign $root buffer px py registers
        set best ""
        foreach candidate $candidates {
            lassign $candidate net x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        [$buffer findITerm A] connect [lindex $best 0]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach candidate $candidates { lappend arrivals [clock_arrival_ps [lindex $candidate 3]] }
        set changed 0
        set next {}
        foreach root $roots {
            lassign $root buffer px py registers best_error best_net
            set times [lmap pin $registers {clock_arrival_ps $pin}]
            set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set input [$buffer findITerm A]
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_net [$input getNet]
            }
            if {$error <= $tolerance_ps || $round == $rounds - 1} {
                lappend next [list $buffer $px $py $registers $best_error $best_net]
                continue
            }
            set delay [expr {$arrival - [clock_arrival_ps [$buffer getName]/A]}]
            set choice ""
            set choice_cost 1e9
            foreach candidate $candidates arrival_c $arrivals {
                lassign $candidate net x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance > $max_um} continue
                set cost [expr {abs($arrival_c + $delay + $ps_per_um * $distance - $target)}]
                if {$cost < $choice_cost} {
                    set choice_cost $cost
                    set choice $net
                }
            }
            if {$choice ne "" && [$choice getId] != [[$input getNet] getId]} {
                $input disconnect
                $input connect $choice
                incr changed
            }
            lappend next [list $buffer $px $py $registers $best_error $best_net]
        }
        set roots $next
        if {!$changed} break
    }
    # the best connection seen
    foreach root $roots {
        lassign $root buffer px py registers best_error best_net
        set input [$buffer findITerm A]
        if {[[$input getNet] getId] != [$best_net getId]} {
            $input disconnect
            $input connect $best_net
        }
    }
    estimate_parasitics -placement
    set report {}
    foreach root $roots {
        lassign $root buffer px py registers
        set times [lmap pin $registers {clock_arrival_ps $pin}]
        lappend report [list [$buffer getName] [llength $registers] \
            [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [[[$buffer findITerm A] getNet] getName]]
    }
    return [list $mean [llength $pins] [llength $roots] $report]
}

# chain of count buffers from a tree net to a macro's clock buffer, all placed at
# location; returns the cells, first to last
proc macro_chain_build {block master net location buffer index count} {
    set cells {}
    for {set position 0} {$position < $count} {incr position} {
        set cell [odb::dbInst_create $block $master "macro_clock_delay_${index}_$position"]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "macro_clock_delay_${index}_$position"]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        lappend cells $cell
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    return $cells
}

# the chain's buffer resized in a trim step: the second and third, or the first
# where there are only two
proc macro_chain_cell {cells position} {
    return [lindex $cells [expr {$position < [llength $cells] ? $position : 0}]]
}

proc macro_chain_remove {cells} {
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# Macro clock branches trimmed with delay buffers
# Each macro's clock buffer (from the clock-tree stage) is driven again, through a
# chain of delay buffers placed at a point of the ungated tree whose edge comes
# before the target, the register mean less lead_ps. The tree's arrivals within
# reach of a macro are too few to hit the target directly. The tap and the chain's
# length are chosen from the measured delays so that the chain falls short of the
# target by less than one buffer, and its second and third buffers are then
# resized to slower buffers for the rest. The first buffer is resized only in a
# chain of two, since its input loads the tree net, and a new size moves the tap
# and the registers below it. The chain's last buffer drives the wire to the
# macro, so the tree net sees one buffer input only.
# Returns {mean report}, with {macro source buffers sizes arrival lead} in the report.
proc macro_clocks_trimmed {block lead_ps chain_master trim_masters step_ps ps_per_um max_um rounds} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set chain_cell [[ord::get_db] findMaster $chain_master]

    # the macros' own clock buffers and their measured delay
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set net [[$inst findITerm wclk] getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || [[$inst findITerm rclk] getNet] ne $net} {
            error "macro $name has no clock buffer of its own"
        }
        set delay [expr {[clock_arrival_ps $name/wclk] - [clock_arrival_ps [$buffer getName]/A]}]
        set box [$buffer getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        [$buffer findITerm A] disconnect
        dict set macros $name [list $buffer $px $py $delay]
    }
    estimate_parasitics -placement
    lassign [register_clock_arrivals $block clk] mean
    set target [expr {$mean - $lead_ps}]

    # inputs on the ungated tree, without the macros: {net x y arrival}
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

    # Tap and length: the nearest tap whose arrival leaves room for two buffers or
    # more. The buffers' step and the delay beyond them (wire and macro buffer) are
    # estimated at first and measured in later rounds.
    set chains {}
    set index 0
    dict for {name entry} $macros {
        lassign $entry buffer px py delay
        dict set chains $name [list $index $buffer $px $py $step_ps [expr {$delay + $step_ps}] {} "" {}]
        incr index
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        dict for {name chain} $chains {
            lassign $chain index buffer px py step rest cells tap late
            if {[llength $cells]} {
                set first [lindex $cells 0]
                set last [lindex $cells end]
                set start [clock_arrival_ps [$first getName]/A]
                set step [expr {([clock_arrival_ps [$last getName]/A] - $start) / ([llength $cells] - 1)}]
                set rest [expr {[clock_arrival_ps $name/wclk] - $start - ([llength $cells] - 1) * $step}]
                set count [expr {int(floor(($target - $start - $rest) / $step)) + 1}]
                if {$count >= 2 && $count == [llength $cells]} continue
                if {$count >= 2} {
                    set best [list [[$first findITerm A] getNet] {*}[lrange $tap 1 2] $count]
                }
            }
            if {![llength $cells] || $count < 2} {
                # A tap found too late once is not taken again, as the arrivals
                # of the candidates are read before the chains load the tree.
                if {[llength $cells]} {
                    lappend late [[[lindex $cells 0] findITerm A] getNet]
                }
                set best ""
                set best_cost 1e9
                foreach candidate $candidates {
                    lassign $candidate net x y arrival
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$distance > $max_um || $net in $late} continue
                    set count [expr {int(floor(($target - $arrival - $rest) / $step)) + 1}]
                    if {$count < 2} continue
                    set cost [expr {$ps_per_um * $distance + $count}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $net $x $y $count]
                    }
                }
                if {$best eq "" && [llength $cells]} {
                    puts "macro_clock $name: no earlier tap within $max_um um, the chain stays"
                    continue
                }
                if {$best eq ""} {
                    error "no ungated tree net early enough within $max_um um of $name"
                }
            }
            lassign $best net x y count
            macro_chain_remove $cells
            set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
            set cells [macro_chain_build $block $chain_cell $net $location $buffer $index $count]
            dict set chains $name [list $index $buffer $px $py $step $rest $cells $best $late]
            incr changed
        }
        puts "macro_clock round $round: $changed chains built again"
        if {!$changed} break
        estimate_parasitics -placement
    }

    # The chains are legalised before the trim, since moving a stack of buffers
    # apart changes their delay by a few ps. Each size is tried on all chains at
    # once, as a cell's new size is timed right only after the next estimate.
    detailed_placement
    estimate_parasitics -placement
    lassign [register_clock_arrivals $block clk] mean
    dict for {name chain} $chains {
        puts [format "macro_clock %s: %d buffers, %.1f ps before the registers untrimmed" $name \
            [llength [lindex $chain 6]] [expr {$mean - [clock_arrival_ps $name/wclk]}]]
    }
    foreach position {1 2} {
        set errors {}
        foreach master_name $trim_masters {
            set master [[ord::get_db] findMaster $master_name]
            dict for {name chain} $chains {
                [macro_chain_cell [lindex $chain 6] $position] swapMaster $master
            }
            estimate_parasitics -placement
            dict for {name chain} $chains {
                set error [expr {abs($mean - [clock_arrival_ps $name/wclk] - $lead_ps)}]
                if {![dict exists $errors $name] || $error < [lindex [dict get $errors $name] 1]} {
                    dict set errors $name [list $master $error]
                }
            }
        }
        dict for {name chain} $chains {
            [macro_chain_cell [lindex $chain 6] $position] swapMaster [lindex [dict get $errors $name] 0]
        }
    }
    detailed_placement
    estimate_parasitics -placement

    set report {}
    dict for {name chain} $chains {
        set cells [lindex $chain 6]
        set arrival [clock_arrival_ps $name/wclk]
        lappend report [list $name [[[[lindex $cells 0] findITerm A] getNet] getName] [llength $cells] \
            [join [lmap cell [lrange $cells 0 1] { regsub {_ASAP7.*} [[$cell getMaster] getName] {} }] ,] \
            $arrival [expr {$mean - $arrival}]]
    }
    return [list $mean $report]
}
