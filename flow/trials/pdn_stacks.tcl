# Trial: thin the rail stacks or widen the macro stacks of the placed database,
# for a static IR estimate of the grid without rerunning the floorplan. Not a
# flow stage; run by hand, for example
#   IN_ODB=build/msc_slice/3_place.odb OUT_ODB=build/trials/ir_half/3_place.odb \
#       RAIL_STACKS=half MACRO_STACKS=3 openroad -exit -no_init flow/trials/pdn_stacks.tcl
#   BLOCK_BUILD=build/trials/ir_half openroad -exit -no_init flow/msc_slice/ir.tcl
# RAIL_STACKS=half keeps every other stack of a rail, staggered from one rail of
# the net to the next, and every stack of a rail that has two or fewer.
# MACRO_STACKS=N puts N copies of each macro stack side by side, 0.456 um apart.
source [file join [file dirname [info script]] .. msc_slice setup.tcl]

set rail_stacks [expr {[info exists ::env(RAIL_STACKS)] ? $::env(RAIL_STACKS) : "all"}]
set macro_stacks [expr {[info exists ::env(MACRO_STACKS)] ? $::env(MACRO_STACKS) : 1}]
set macro_stack_step 456
read_db $::env(IN_ODB)
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # The rail stacks are the net's special wire that holds only vias.
    set stacks ""
    set grid ""
    foreach swire [$net getSWires] {
        set has_wire 0
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set has_wire 1
                break
            }
        }
        if {$has_wire} {
            set grid $swire
        } else {
            set stacks $swire
        }
    }
    if {$stacks eq "" || $grid eq ""} {
        error "$net_name: no rail stacks or no grid"
    }

    # stacks by rail segment
    set rails {}
    foreach box [$grid getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
            lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set vias [dict create]
    foreach box [$stacks getWires] {
        dict lappend vias [$box getViaXY] [$box getTechVia]
    }
    set by_rail [dict create]
    dict for {place via_list} $vias {
        lassign $place x y
        set index 0
        set found 0
        foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict lappend by_rail $index $place
                set found 1
                break
            }
            incr index
        }
        if {!$found} {
            error "$net_name: stack at $place on no rail"
        }
    }

    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set keep {}
    dict for {index places} $by_rail {
        set places [lsort -integer -index 0 $places]
        set rail_parity [expr {([lindex $places 0 1] / (2 * $row_height)) % 2}]
        set position 0
        foreach place $places {
            if {$rail_stacks eq "all" || [llength $places] <= 2 || ($position + $rail_parity) % 2 == 0} {
                lappend keep $place
            }
            incr position
        }
    }
    set total [dict size $vias]
    odb::dbSWire_destroy $stacks
    set stacks [odb::dbSWire_create $net ROUTED]
    foreach place $keep {
        foreach via [dict get $vias $place] {
            odb::dbSBox_create $stacks $via {*}$place STRIPE
        }
    }
    puts "$net_name: [llength $keep] of $total rail stacks kept"

    # macro stacks, copied either side
    set added 0
    if {$macro_stacks > 1} {
        set copies {}
        foreach box [$grid getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {![regexp {^VIA(45|56|67|78|89)_} [$via getName]]} continue
            lassign [$box getViaXY] x y
            for {set copy 1} {$copy < $macro_stacks} {incr copy} {
                set side [expr {$copy % 2 ? 1 : -1}]
                set offset [expr {$side * (($copy + 1) / 2) * $macro_stack_step}]
                lappend copies [list $via [expr {$x + $offset}] $y]
            }
        }
        foreach copy $copies {
            lassign $copy via x y
            odb::dbSBox_create $grid $via $x $y STRIPE
            incr added
        }
    }
    puts "$net_name: $added macro stack vias added"
}
file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
