# power grid helpers

# straps of a net on one layer, as boxes {xMin yMin xMax yMax} in dbu
proc net_straps {net layer min_width} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {min([$box getDX], [$box getDY]) < $min_width} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $straps
}

# Single-cut via stacks from each vertical strap of the top layer down to every
# cell rail of the same net that it crosses. The stack sits on a track of the top
# signal layer inside the strap, so it takes one track of M7 and a track or two
# of M3 and M5. A stack that would touch a strap of the other net on the
# intermediate strap layer is skipped and counted.
# Where a stack meets a strap of its own net on that layer, it ends there,
# because pdngen's via array already joins the strap to the top layer and a
# cut beside the array's breaks the deck's cut width and spacing (V8.W.1,
# V8.S.1-2). Elsewhere its pad on that layer is lengthened along the layer to
# the layer's minimum area (M8.A.1). Where the top via's pad passes the end of
# its strap, the strap is lengthened over the pad, so that its end stays
# straight (M9.L.1).
proc add_rail_stacks {net other strap_layer rail_layer cross_layer track_layer vias} {
    set tech [ord::get_db_tech]
    lassign [layer_tracks $track_layer] origin count pitch
    set via_objects [lmap name $vias { $tech findVia $name }]
    set top_via [lindex $via_objects end]
    set clearance 60
    set swire [odb::dbSWire_create $net ROUTED]
    set rails [net_straps $net $rail_layer 0]
    set crossing [net_straps $other $cross_layer 0]
    set own_cross [net_straps $net $cross_layer 100]

    # pad of the top via on the intermediate layer, and its length at minimum area
    set cross [$tech findLayer $cross_layer]
    set dbu [$tech getDbUnitsPerMicron]
    set pad_half 0
    foreach box [$top_via getBoxes] {
        if {[$box getTechLayer] eq $cross} {
            set pad_half [expr {max($pad_half, [$box yMax])}]
        }
    }
    # half length rounded up to 10 nm, so that the area is over the minimum
    set patch_half [expr {(int([$cross getArea] * $dbu * $dbu / (4.0 * $pad_half)) / 10 + 1) * 10}]
    set top [$tech findLayer $strap_layer]
    set top_half 0
    foreach box [$top_via getBoxes] {
        if {[$box getTechLayer] eq $top} {
            set top_half [expr {max($top_half, [$box yMax])}]
        }
    }
    set added 0
    set skipped 0
    foreach strap [net_straps $net $strap_layer 1000] {
        lassign $strap x0 y0 x1 y1
        set x [expr {$origin + round(double(($x0 + $x1) / 2 - $origin) / $pitch) * $pitch}]
        set near [lmap box $crossing {
            expr {[lindex $box 0] < $x + $clearance && [lindex $box 2] > $x - $clearance ? $box : [continue]}
        }]
        foreach rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            if {$rx0 > $x || $rx1 < $x || $ry0 < $y0 || $ry1 > $y1} continue
            set y [expr {($ry0 + $ry1) / 2}]
            set blocked 0
            foreach box $near {
                if {[lindex $box 1] < $y + $clearance && [lindex $box 3] > $y - $clearance} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                incr skipped
                continue
            }
            set on_own_strap 0
            foreach box $own_cross {
                lassign $box sx0 sy0 sx1 sy1
                if {$sx0 <= $x - $pad_half && $sx1 >= $x + $pad_half && $sy0 <= $y - $pad_half && $sy1 >= $y + $pad_half} {
                    set on_own_strap 1
                    break
                }
            }
            if {$y - $top_half < $y0} {
                odb::dbSBox_create $swire $top $x0 [expr {$y - $top_half}] $x1 $y0 STRIPE
            }
            if {$y + $top_half > $y1} {
                odb::dbSBox_create $swire $top $x0 $y1 $x1 [expr {$y + $top_half}] STRIPE
            }
            if {$on_own_strap} {
                foreach via [lrange $via_objects 0 end-1] {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
            } else {
                foreach via $via_objects {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                odb::dbSBox_create $swire $cross [expr {$x - $patch_half}] [expr {$y - $pad_half}] \
                    [expr {$x + $patch_half}] [expr {$y + $pad_half}] STRIPE
            }
            incr added
        }
    }
    return [list $added $skipped]
}

# Supply shapes by net and layer, vias included, in squares of 8000 dbu, so that a
# new stack can be checked against the other net before it is drawn.
set ::supply_bucket 8000

# a net's special shapes by routing layer, as {layer {box ...}}, vias included
proc supply_boxes {net} {
    set boxes [dict create]
    set parts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {![dict exists $parts $via]} {
                set shapes {}
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    lappend shapes [list [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
                dict set parts $via $shapes
            }
            lassign [$box getViaXY] x y
            foreach shape [dict get $parts $via] {
                lassign $shape layer px0 py0 px1 py1
                dict lappend boxes $layer [list [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]]
            }
        }
    }
    return $boxes
}

proc supply_index_add {key box} {
    lassign $box x0 y0 x1 y1
    for {set column [expr {$x0 / $::supply_bucket}]} {$column <= $x1 / $::supply_bucket} {incr column} {
        for {set row [expr {$y0 / $::supply_bucket}]} {$row <= $y1 / $::supply_bucket} {incr row} {
            dict lappend ::supply_index($key) $column,$row $box
        }
    }
}

proc supply_index {net layer} {
    set key [$net getName],$layer
    if {![info exists ::supply_index($key)]} {
        foreach {shape_layer boxes} [supply_boxes $net] {
            set shape_key [$net getName],$shape_layer
            set ::supply_index($shape_key) [dict create]
            foreach box $boxes {
                supply_index_add $shape_key $box
            }
        }
        if {![info exists ::supply_index($key)]} {
            set ::supply_index($key) [dict create]
        }
    }
    return $key
}

# 1 when no shape of the net on the layer comes within `spacing` of the box
proc supply_clear {net layer box spacing} {
    set key [supply_index $net $layer]
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $spacing}]
    set y0 [expr {$y0 - $spacing}]
    set x1 [expr {$x1 + $spacing}]
    set y1 [expr {$y1 + $spacing}]
    for {set column [expr {$x0 / $::supply_bucket}]} {$column <= $x1 / $::supply_bucket} {incr column} {
        for {set row [expr {$y0 / $::supply_bucket}]} {$row <= $y1 / $::supply_bucket} {incr row} {
            if {![dict exists $::supply_index($key) $column,$row]} continue
            foreach other [dict get $::supply_index($key) $column,$row] {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                    return 0
                }
            }
        }
    }
    return 1
}

# shapes {layer box} of a single-cut stack at (x, y) with a run on `track` up to
# `landing`, where the top via stands
proc stack_shapes {vias x y track run_half pad_half landing} {
    set shapes {}
    set top_via [lindex $vias end]
    foreach via $vias {
        set at [expr {$via eq $top_via ? $landing : $y}]
        foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getType] ne "ROUTING"} continue
            lappend shapes [list [[$part getTechLayer] getName] [list [expr {$x + [$part xMin]}] \
                [expr {$at + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$at + [$part yMax]}]]]
        }
    }
    if {$landing != $y} {
        lappend shapes [list [$track getName] [list [expr {$x - $run_half}] [expr {min($y, $landing) - $pad_half}] \
            [expr {$x + $run_half}] [expr {max($y, $landing) + $pad_half}]]]
    }
    return $shapes
}

# 1 when a stack's shapes keep the layer's spacing from every shape of the other net
proc stack_clear {other shapes} {
    set tech [ord::get_db_tech]
    foreach shape $shapes {
        lassign $shape layer box
        if {![supply_clear $other $layer $box [[$tech findLayer $layer] getSpacing]]} {
            return 0
        }
    }
    return 1
}

# records a drawn stack's shapes for the later checks of the other net
proc stack_record {net shapes} {
    foreach shape $shapes {
        lassign $shape layer box
        supply_index_add [supply_index $net $layer] $box
    }
}

# Places where shapes of the two nets on one of the layers touch or overlap, as
# {layer x y}
proc supply_shorts {net other layers} {
    set shorts {}
    set boxes [supply_boxes $net]
    foreach layer $layers {
        if {![dict exists $boxes $layer]} continue
        foreach box [dict get $boxes $layer] {
            if {![supply_clear $other $layer $box 1]} {
                lassign $box x0 y0 x1 y1
                lappend shorts [list $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            }
        }
    }
    return $shorts
}

# supply stripes of a macro instance on one layer, in block coordinates (dbu)
proc macro_stripes {inst pin layer} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set orient [$inst getOrient]
    set stripes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
            }
            lappend stripes [list [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]]
        }
    }
    return $stripes
}

# Single-cut via stacks from each of a macro's supply stripes on the pin layer up
# to the nearest strap of the same net on `strap_layer`, at `count` points spread
# evenly from `margin` inside one end of the stripe to `margin` inside the other.
# Each stack stands on a track of `track_layer`, the top signal layer, offset by
# `shift` tracks, and runs along that track from the stripe to the strap when
# the strap does not lie over the stripe. The straps cross the macro at their
# own pitch, so the run is at most half of it. Returns the number of stacks.
proc add_macro_stacks {inst net other pin_layer strap_layer track_layer vias count margin shift} {
    set tech [ord::get_db_tech]
    set via_objects [lmap name $vias { $tech findVia $name }]
    set top_via [lindex $via_objects end]
    set track [$tech findLayer $track_layer]
    set run_half [expr {[$track getWidth] / 2}]
    set pad_half 0
    foreach box [$top_via getBoxes] {
        if {[$box getTechLayer] eq $track} {
            set pad_half [expr {max($pad_half, [$box yMax])}]
        }
    }
    lassign [layer_tracks $track_layer] origin track_count pitch
    set straps [net_straps $net $strap_layer 100]
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    foreach stripe [macro_stripes $inst [$net getName] $pin_layer] {
        lassign $stripe x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set step [expr {double($x1 - $x0 - 2 * $margin) / ($count - 1)}]
        for {set point 0} {$point < $count} {incr point} {
            set target [expr {$x0 + $margin + $point * $step}]
            set base [expr {round(($target - $origin) / $pitch) + $shift}]
            set placed 0
            foreach offset {0 2 -2 4 -4 6 -6} {
                set x [expr {$origin + ($base + $offset) * $pitch}]
                if {$x < $x0 + $run_half || $x > $x1 - $run_half} continue
                set best ""
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 > $x - 100 || $sx1 < $x + 100} continue
                    set landing [expr {min(max($y, $sy0 + $pad_half), $sy1 - $pad_half)}]
                    if {$best eq "" || abs($landing - $y) < abs($best - $y)} {
                        set best $landing
                    }
                }
                if {$best eq ""} {
                    error "no $strap_layer strap of [$net getName] over the stripe at ($x, $y) of [$inst getName]"
                }
                set shapes [stack_shapes $via_objects $x $y $track $run_half $pad_half $best]
                if {![stack_clear $other $shapes]} continue
                foreach via [lrange $via_objects 0 end-1] {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                if {$best != $y} {
                    odb::dbSBox_create $swire $track [expr {$x - $run_half}] [expr {min($y, $best) - $pad_half}] \
                        [expr {$x + $run_half}] [expr {max($y, $best) + $pad_half}] STRIPE
                }
                odb::dbSBox_create $swire $top_via $x $best STRIPE
                stack_record $net $shapes
                set placed 1
                incr added
                break
            }
            if {!$placed} {
                error "no column clear of [$other getName] for the stack at ($target, $y) of [$inst getName]"
            }
        }
    }
    return $added
}

# Rail stacks are kept out of the die's pin corners. Where the pins of two edges
# meet at a corner, the port registers of both edges sit together, and the
# signals from one edge's pins turn along the other's. The rail stacks of the
# straps there each take a track on M3 to M8 at every rail of their net, so the
# straps next to the edge stand as walls across those turns: route_09 and
# route_11 left all of their violations on the stacks of the VDD strap at
# x = 100.68 um, 8.6 to 11.3 um below the north edge. The rails there stay
# joined to the straps further in on M2.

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

# Rails cut short by a macro keep their stacks only under the straps that they
# reach, so in a channel between macros one net's rails may be fed from the
# middle alone. Each rail end that lies more than `reach` from the rail's
# nearest stack and does not end at the core's edge gets a stack `margin` inside
# the end, from the rail up to the nearest strap of its net on `strap_layer`,
# along a track of `track_layer` shifted by `shift` tracks. Returns the number.
proc add_rail_end_stacks {net other rail_layer strap_layer track_layer vias reach margin shift} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set via_objects [lmap name $vias { $tech findVia $name }]
    set bottom [lindex $vias 0]
    set top_via [lindex $via_objects end]
    set track [$tech findLayer $track_layer]
    set run_half [expr {[$track getWidth] / 2}]
    set pad_half 0
    foreach box [$top_via getBoxes] {
        if {[$box getTechLayer] eq $track} {
            set pad_half [expr {max($pad_half, [$box yMax])}]
        }
    }
    lassign [layer_tracks $track_layer] origin track_count pitch
    set core [$block getCoreArea]
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq $bottom} {
                lassign [$box getViaXY] x y
                dict lappend stacks $y $x
            }
        }
    }
    set straps [net_straps $net $strap_layer 100]
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    foreach rail [net_straps $net $rail_layer 0] {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set xs {}
        if {[dict exists $stacks $y]} {
            set xs [lmap x [dict get $stacks $y] { expr {$x >= $x0 && $x <= $x1 ? $x : [continue]} }]
        }
        if {[llength $xs] == 0} continue
        foreach end [list $x0 $x1] inward {1 -1} edge [list [$core xMin] [$core xMax]] {
            if {abs($end - $edge) < 100} continue
            set nearest [tcl::mathfunc::min {*}[lmap x $xs { expr {abs($x - $end)} }]]
            if {$nearest <= $reach} continue
            # The other net's rail ends in neighbouring rows can end elsewhere, so
            # the column moves inward by two tracks at a time until it is clear.
            set target [expr {$end + $inward * $margin}]
            set base [expr {round(($target - $origin) / $pitch) + $inward * $shift}]
            set placed 0
            foreach step {0 2 4 6 8 10} {
                set x [expr {$origin + ($base + $inward * $step) * $pitch}]
                if {$x < $x0 || $x > $x1} break
                set best ""
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 > $x - 100 || $sx1 < $x + 100} continue
                    set landing [expr {min(max($y, $sy0 + $pad_half), $sy1 - $pad_half)}]
                    if {$best eq "" || abs($landing - $y) < abs($best - $y)} {
                        set best $landing
                    }
                }
                if {$best eq ""} {
                    error "no $strap_layer strap of [$net getName] over the rail end at ($x, $y)"
                }
                set shapes [stack_shapes [lrange $via_objects 0 end] $x $y $track $run_half $pad_half $best]
                if {![stack_clear $other $shapes]} continue
                foreach via [lrange $via_objects 0 end-1] {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                if {$best != $y} {
                    odb::dbSBox_create $swire $track [expr {$x - $run_half}] [expr {min($y, $best) - $pad_half}] \
                        [expr {$x + $run_half}] [expr {max($y, $best) + $pad_half}] STRIPE
                }
                odb::dbSBox_create $swire $top_via $x $best STRIPE
                stack_record $net $shapes
                set placed 1
                incr added
                if {$step} {
                    incr ::rail_end_stacks_moved
                }
                break
            }
            if {!$placed} {
                incr ::rail_ends_unfed
            }
        }
    }
    return $added
}
