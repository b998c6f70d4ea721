# Monitor keep-out from the settings and the outline, in database units, placed
# as the floorplan places it.
proc keepout_box {die_width die_height dbu} {
    global keepout_size keepout_east_of_centre keepout_height_fraction
    set half [expr {$keepout_size / 2.0}]
    set centre_x [expr {$die_width / 2.0 + $keepout_east_of_centre}]
    set centre_y [expr {$die_height * $keepout_height_fraction}]
    return [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
        [expr {$centre_x + $half}] [expr {$centre_y + $half}]] { expr {round($value * $dbu)} }]
}

# A box less the keep-out, as up to four boxes: south, north, west and east.
proc box_minus_keepout {box keepout} {
    lassign $box x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 >= $x1 || $kx1 <= $x0 || $ky0 >= $y1 || $ky1 <= $y0} {
        return [list $box]
    }
    set bottom [expr {max($y0, $ky0)}]
    set top [expr {min($y1, $ky1)}]
    set pieces {}
    if {$bottom > $y0} { lappend pieces [list $x0 $y0 $x1 $bottom] }
    if {$top < $y1} { lappend pieces [list $x0 $top $x1 $y1] }
    if {$kx0 > $x0} { lappend pieces [list $x0 $bottom $kx0 $top] }
    if {$kx1 < $x1} { lappend pieces [list $kx1 $bottom $x1 $top] }
    return $pieces
}
