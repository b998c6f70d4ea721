# Rail stacks taken out of the pin corners before detailed routing.
#
# Where the pins of two edges meet at a corner of the die, the port registers of
# both edges sit together, and the signals from one edge's pins turn along the
# other's. The single-cut rail stacks of the straps there (VIA23 to VIA89, with
# their M8 pad) each take a track on M3 to M8 at every rail of their net, so the
# straps next to the edge stand as walls across those turns. route_09 and route_11
# left all of their violations (2 and 5) on the stacks of the VDD strap at
# x = 100.68 um, 8.6 to 11.3 um below the north edge, where the east pins end and
# the north pins begin.
#
# The stacks are taken out at the start of the route stage rather than left out
# by the power grid stage, so that a route can start from an existing global
# route. The rails stay joined to the straps further in, at most 9.6 um away on
# M2, and the check below stops the stage if any rail would lose its last stack.

# corner boxes {xMin yMin xMax yMax} in dbu: at each corner of the die where both
# edges carry signal pins within `reach` of it, a box `depth_x` deep from the east or
# west edge and `depth_y` deep from the north or south edge
proc pin_corner_boxes {block reach depth_x depth_y} {
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set edge_tol 1000
    foreach edge {N E S W} { set ends($edge) {} }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx < $x0 + $edge_tol} {
                lappend ends(W) $cy
            } elseif {$cx > $x1 - $edge_tol} {
                lappend ends(E) $cy
            } elseif {$cy < $y0 + $edge_tol} {
                lappend ends(S) $cx
            } elseif {$cy > $y1 - $edge_tol} {
                lappend ends(N) $cx
            } else {
                error "pin [$bterm getName] is not on an edge"
            }
        }
    }
    set boxes {}
    foreach {vertical horizontal cxmin cxmax cymin cymax} [list \
        E N [expr {$x1 - $depth_x}] $x1 [expr {$y1 - $depth_y}] $y1 \
        E S [expr {$x1 - $depth_x}] $x1 $y0 [expr {$y0 + $depth_y}] \
        W N $x0 [expr {$x0 + $depth_x}] [expr {$y1 - $depth_y}] $y1 \
        W S $x0 [expr {$x0 + $depth_x}] $y0 [expr {$y0 + $depth_y}]] {
        set near_v 0
        foreach y $ends($vertical) {
            if {($horizontal eq "N" && $y1 - $y < $reach) || ($horizontal eq "S" && $y - $y0 < $reach)} {
                set near_v 1
                break
            }
        }
        set near_h 0
        foreach x $ends($horizontal) {
            if {($vertical eq "E" && $x1 - $x < $reach) || ($vertical eq "W" && $x - $x0 < $reach)} {
                set near_h 1
                break
            }
        }
        if {$near_v && $near_h} {
            lappend boxes [list $cxmin $cymin $cxmax $cymax]
        }
    }
    return $boxes
}

# Removes the rail stacks of `net` (the swire whose vias are the single-cut tech
# vias `vias`) whose position lies in one of `boxes`, with their pad on
# `cross_layer`. Returns the number of stacks removed. Fails if a rail crossed by a
# removed stack keeps no stack of its own.
proc remove_corner_stacks {net boxes vias cross_layer} {
    set bottom [lindex $vias 0]
    set stack_swire ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq $bottom} {
                set stack_swire $swire
                break
            }
        }
        if {$stack_swire ne ""} break
    }
    if {$stack_swire eq ""} {
        error "no rail stacks ($bottom) on [$net getName]"
    }
    # stack positions, by rail (y), and the boxes that make each stack
    set removed 0
    set positions {}
    foreach box [$stack_swire getWires] {
        if {![$box isVia] || [$box getTechVia] eq "NULL"} continue
        if {[[$box getTechVia] getName] ne $bottom} continue
        lassign [$box getViaXY] x y
        dict lappend positions $y $x
    }
    set doomed {}
    dict for {y xs} $positions {
        set kept 0
        set gone {}
        foreach x $xs {
            set inside 0
            foreach b $boxes {
                lassign $b bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set inside 1
                    break
                }
            }
            if {$inside} { lappend gone $x } else { incr kept }
        }
        if {[llength $gone] > 0 && $kept == 0} {
            error "rail of [$net getName] at y = $y dbu would keep no stack"
        }
        foreach x $gone { dict set doomed "$x $y" 1 }
    }
    set cross [[ord::get_db_tech] findLayer $cross_layer]
    set victims {}
    foreach box [$stack_swire getWires] {
        if {[$box isVia]} {
            if {[$box getTechVia] eq "NULL" || [lsearch -exact $vias [[$box getTechVia] getName]] < 0} continue
            lassign [$box getViaXY] x y
        } else {
            if {[$box getTechLayer] ne $cross} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[dict exists $doomed "$x $y"]} {
            lappend victims $box
        }
    }
    foreach box $victims {
        odb::dbSBox_destroy $box
    }
    return [dict size $doomed]
}
