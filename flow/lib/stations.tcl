# bus registers placed at the bus plan's positions before global placement

# Registers by name pattern, as {inst group ...} sorted by the pattern's last
# group (the bit) and then by the others.
proc registers_matching {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set groups [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
        if {[llength $groups]} {
            lappend found [list $inst {*}$groups]
        }
    }
    for {set index 1} {$index < [llength [lindex $found 0]]} {incr index} {
        set found [lsort -integer -index $index $found]
    }
    return $found
}

# y extent in um of the line-buffer macros of one group
proc macro_row {block group} {
    set bottom 1e9
    set top -1e9
    foreach inst [$block getInsts] {
        if {![regexp "^u_${group}_lines\\.g_lane\\\\?\\\[\\d+\\\\?\\\]\\.u_sram\\.u_macro\$" [$inst getName]]} continue
        set box [$inst getBBox]
        set bottom [expr {min($bottom, [$box yMin] / 1000.0)}]
        set top [expr {max($top, [$box yMax] / 1000.0)}]
    }
    if {$bottom > $top} {
        error "no $group-line macros"
    }
    return [list $bottom $top]
}

# Cells already placed, as x intervals by row bottom, in database units.
proc occupied_sites {block} {
    set occupied {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $occupied
}

# Free positions for a cell of the given width inside a box in um, by row from
# south to north and west to east: {x y orientation ...} in database units.
proc free_slots {block occupied box width} {
    lassign [lmap value $box { expr {round($value * 1000)} }] x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        lappend rows [list [$row_box yMin] [$row_box xMin] $row]
    }
    set slots {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lassign $entry y row_x0 row
        set site [[$row getSite] getWidth]
        set end [expr {min([[$row getBBox] xMax], $x1)}]
        set taken {}
        if {[dict exists $occupied $y]} {
            set taken [lsort -integer -index 0 [dict get $occupied $y]]
        }
        set x [expr {$row_x0 + int(ceil(max(0, $x0 - $row_x0) / double($site))) * $site}]
        while {$x + $width <= $end} {
            set clash 0
            foreach interval $taken {
                lassign $interval start stop
                if {$start < $x + $width && $stop > $x} {
                    set clash $stop
                    break
                }
            }
            if {$clash} {
                set x [expr {$row_x0 + int(ceil(($clash - $row_x0) / double($site))) * $site}]
                continue
            }
            lappend slots [list $x $y [$row getOrient]]
            incr x $width
        }
    }
    return $slots
}

# Spreads the instances evenly over the free slots of a box, in the given order,
# and holds them (FIRM) until they are released after global placement.
proc place_in_box {block occupied_name box insts} {
    upvar 1 $occupied_name occupied
    if {![llength $insts]} {
        error "no registers for the box $box"
    }
    set width [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getMaster] getWidth }]]
    set slots [free_slots $block $occupied $box $width]
    set count [llength $insts]
    if {[llength $slots] < $count} {
        error "box $box holds [llength $slots] registers, wanted $count"
    }
    set index 0
    foreach inst $insts {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] x y orientation
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        incr index
    }
    return [expr {double($count) / [llength $slots]}]
}

# the y of each bit's pin of a port bus, for ordering its register
proc port_pin_y {block bus bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
        error "no port $bus\[$bit\]"
    }
    return [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
}
