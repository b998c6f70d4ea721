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
proc add_rail_stacks {net other strap_layer rail_layer cross_layer track_layer vias} {
    set tech [ord::get_db_tech]
    lassign [layer_tracks $track_layer] origin count pitch
    set via_objects [lmap name $vias { $tech findVia $name }]
    set clearance 60
    set swire [odb::dbSWire_create $net ROUTED]
    set rails [net_straps $net $rail_layer 0]
    set crossing [net_straps $other $cross_layer 0]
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
            foreach via $via_objects {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            incr added
        }
    }
    return [list $added $skipped]
}
