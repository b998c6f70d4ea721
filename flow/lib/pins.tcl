# edge pin placement

proc layer_tracks {layer} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        return [lrange [$grid getGridPatternX 0] 0 2]
    }
    return [lrange [$grid getGridPatternY 0] 0 2]
}

# Even spacing of a list of names over a span, as {name position ...} in microns
proc spread {names from to} {
    set placed {}
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        lappend placed $name [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
    return $placed
}

# Places pins at their wanted positions along one edge, in the given order,
# alternating between the layers. Each pin goes onto a track of its layer at least
# two tracks past the last pin of that layer, so the order always holds.
proc place_edge_pins {edge placements layers} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set edge_end [expr {$edge in {north south} ? [$die xMax] : [$die yMax]}]
    set last [dict create]
    set index 0
    foreach {pin wanted} $placements {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [layer_tracks $layer] origin tracks pitch
        set track [expr {round(($wanted * $dbu - $origin) / double($pitch))}]
        if {[dict exists $last $layer] && $track < [dict get $last $layer] + 2} {
            set track [expr {[dict get $last $layer] + 2}]
        }
        dict set last $layer $track
        set along [expr {($origin + $track * $pitch) / double($dbu)}]
        if {$along * $dbu > $edge_end - 2 * $pitch} {
            error "edge $edge: $pin runs off the edge at $along um"
        }
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set length 0.192
        set inset [expr {$length / 2.0}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $inset}]] }
            south { set location [list $along $inset] }
            east { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $along] }
            west { set location [list $inset $along] }
        }
        set size [expr {$edge in {north south} ? [list $width $length] : [list $length $width]}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Lane-ordered edge: column i carries the bits of lane i, and the other pins of the
# edge are shared out in blocks over the central columns, west half first.
proc lane_edge_placements {lane_pins other_pins central_columns x0 column_width} {
    set per_column [expr {int(ceil([llength $other_pins] / double([llength $central_columns])))}]
    set placements {}
    set lane 0
    foreach pins $lane_pins {
        set column_pins $pins
        set position [lsearch $central_columns $lane]
        if {$position >= 0} {
            set block [lrange $other_pins [expr {$position * $per_column}] [expr {($position + 1) * $per_column - 1}]]
            if {$position < [llength $central_columns] / 2} {
                set column_pins [concat $pins $block]
            } else {
                set column_pins [concat $block $pins]
            }
        }
        set from [expr {$x0 + $lane * $column_width}]
        lappend placements {*}[spread $column_pins $from [expr {$from + $column_width}]]
        incr lane
    }
    return $placements
}

# bus bits in index order
proc bus_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        if {$a ne ""} { lappend merged $a }
        if {$b ne ""} { lappend merged $b }
    }
    return $merged
}
