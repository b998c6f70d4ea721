# Clock leaf nets split by location
#
# A leaf net of the clock tree whose registers and driver span more than
# limit_um (half perimeter) is split: its registers are divided by recursive
# bisection along the longer side until each group spans at most limit_um, and
# each group gets its own buffer at the group's centre. Where the net's driver
# is a buffer, the groups' buffers are copies of it on the driver's own input
# net and the driver keeps the first group, moved to its centre, so that the
# registers pass as many buffers as before; where the driver is a clock gate,
# the groups' buffers hang on the gate's net, and every register of the net then
# passes one more buffer. Either way the net's own skew is kept, unlike a repair
# that buffers along the wire. The tree builder's dummy loads (clkload*) stay on
# the driver's net.

proc leaf_pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_split_groups {pins limit} {
    set xs [lmap p $pins {lindex $p 1}]
    set ys [lmap p $pins {lindex $p 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$w + $h <= $limit || [llength $pins] <= 1} {
        return [list $pins]
    }
    set index [expr {$w > $h ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [leaf_split_groups [lrange $sorted $half end] $limit]]
}

# Returns {nets buffers}.
proc split_long_leaf_nets {block buffer_master limit_um {clone 0}} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $buffer_master]
    set limit [expr {$limit_um * $dbu}]
    set count 0
    set nets_split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match clkload* [[$iterm getInst] getName]]} {
                continue
            } else {
                if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
                    set leaf 0
                }
                lappend loads [list $iterm {*}[leaf_pin_xy $iterm]]
            }
        }
        if {!$leaf || $driver eq "" || [llength $loads] < 2} continue
        set all [concat $loads [list [list $driver {*}[leaf_pin_xy $driver]]]]
        if {[llength [leaf_split_groups $all $limit]] == 1} continue
        incr nets_split
        set driver_inst [$driver getInst]
        set parent ""
        if {$clone && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
            set parent [[$driver_inst findITerm A] getNet]
        }
        set first 1
        foreach group [leaf_split_groups $loads $limit] {
            set xs [lmap p $group {lindex $p 1}]
            set ys [lmap p $group {lindex $p 2}]
            set cx [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
            set cy [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
            if {$parent ne "" && $first} {
                # the driver keeps this group, at its centre
                set keep {}
                foreach p $group { dict set keep [[lindex $p 0] getId] 1 }
                foreach p $loads {
                    if {![dict exists $keep [[lindex $p 0] getId]]} { [lindex $p 0] disconnect }
                }
                $driver_inst setLocation $cx $cy
                set first 0
                continue
            }
            set name "leafsplit_${count}"
            set buffer [odb::dbInst_create $block [expr {$parent ne "" ? [$driver_inst getMaster] : $master}] $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            $new_net setSigType CLOCK
            foreach p $group {
                set iterm [lindex $p 0]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $new_net
            }
            [$buffer findITerm A] connect [expr {$parent ne "" ? $parent : $net}]
            [$buffer findITerm Y] connect $new_net
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    return [list $nets_split $count]
}
