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
