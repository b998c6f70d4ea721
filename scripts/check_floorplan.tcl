# Holds the placed msc_slice to the floorplan and scan targets of the flow's settings.
# Prints PASS or MISS for each item and exits non-zero on any miss or on anything
# it cannot read.

set root [file normalize [file join [file dirname [info script]] ..]]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/msc_slice/setup.tcl"}]
set misses 0

proc pass {item detail} {
    puts "PASS $item: $detail"
}

proc miss {item detail} {
    global misses
    puts "MISS $item: $detail"
    incr misses
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the scan inputs and scan outputs that a net reaches through buffers and inverters
proc next_scan_pin {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list iterm $iterm]
                } elseif {[regexp {^(BUF|INV|HB)[a-z0-9]*_ASAP7} [$master getName]]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list bterm $bterm]
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

proc run_checks {} {
    global root settings
    source $settings
    set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
    set metrics_file $build/2_floorplan.metrics
    foreach file [list $odb $metrics_file] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    read_db $odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set figures {}
    set handle [open $metrics_file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $handle

    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set core_x0 [um [$core xMin]]
    set core_x1 [um [$core xMax]]
    set core_y0 [um [$core yMin]]
    set core_y1 [um [$core yMax]]
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

    # starting utilization
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    set start [expr {([dict get $figures synth_cell_area_um2] + $macro_area) / $core_area}]
    set text [format "%.2f%% of a %.1f um2 core from %.1f um2 of synthesized cells and %.1f um2 of macros" \
        [expr {100 * $start}] $core_area [dict get $figures synth_cell_area_um2] $macro_area]
    if {abs($start - $core_utilization) <= 0.005} { pass utilization $text } else { miss utilization "$text, wanted [expr {100 * $core_utilization}]%" }

    # outline aspect
    set ratio [expr {$die_height / $die_width}]
    set text [format "die %.3f x %.3f um, height %.4f times the width" $die_width $die_height $ratio]
    if {abs($ratio - $die_height_per_width) <= 0.002 * $die_height_per_width} { pass aspect $text } else { miss aspect "$text, wanted $die_height_per_width" }

    # keep-out
    set half [expr {$keepout_size / 2.0}]
    set centre_x [expr {$die_width / 2.0 + $keepout_east_of_centre}]
    set centre_y [expr {$die_height * $keepout_height_fraction}]
    set wanted [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]] {
        expr {round($value * $dbu)}
    }]
    set keepout_box $wanted
    set found 0
    foreach blockage [$block getBlockages] {
        set box [box_of [$blockage getBBox]]
        set close 1
        foreach a $box b $wanted {
            if {abs($a - $b) > 2} { set close 0 }
        }
        if {$close && ![$blockage isSoft]} { set found 1 }
    }
    set text [format "%.1f um square centred at (%.2f, %.2f)" $keepout_size $centre_x $centre_y]
    if {$found} { pass keepout_placement "hard placement blockage, $text" } else { miss keepout_placement "no hard placement blockage as $text" }
    foreach layer $keepout_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer} continue
            lassign [box_of $box] x0 y0 x1 y1
            lassign $wanted wx0 wy0 wx1 wy1
            if {$x0 <= $wx0 + 2 && $y0 <= $wy0 + 2 && $x1 >= $wx1 - 2 && $y1 >= $wy1 - 2} { set covered 1 }
        }
        if {$covered} { pass keepout_routing_$layer "routing blockage covers the keep-out" } else { miss keepout_routing_$layer "no routing blockage over the keep-out" }
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_of [$inst getBBox]] $wanted]} { lappend inside [$inst getName] }
    }
    if {[llength $inside] == 0} { pass keepout_cells "no instance in the keep-out" } else { miss keepout_cells "[llength $inside] instances in the keep-out, e.g. [lindex $inside 0]" }
    set rows_inside 0
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $wanted]} { incr rows_inside }
    }
    if {$rows_inside == 0} { pass keepout_rows "rows cut round the keep-out" } else { miss keepout_rows "$rows_inside rows run through the keep-out" }
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {![overlaps [box_of $box] $wanted]} continue
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    foreach via_box [$via getBoxes] {
                        if {[[$via_box getTechLayer] getName] in $keepout_layers} { incr shapes }
                    }
                } elseif {[[$box getTechLayer] getName] in $keepout_layers && [overlaps [box_of $box] $wanted]} {
                    incr shapes
                }
            }
        }
    }
    if {$shapes == 0} { pass keepout_wires "no supply wire or via on [join $keepout_layers ,] in the keep-out" } else { miss keepout_wires "$shapes supply wire or via shapes on [join $keepout_layers ,] in the keep-out" }

    # lane columns and macro rows
    set column_width [expr {($core_x1 - $core_x0) / $lane_count}]
    set rows {}
    set orientation_misses {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {[regexp {^u_(write|return)_lines\.g_lane\\?\[(\d+)\\?\]\.u_sram\.u_macro$} $name -> group lane]} {
            set wanted_orient [expr {$lane % 2 == 0 ? "MY" : "R0"}]
            if {[$inst getOrient] ne $wanted_orient} {
                lappend orientation_misses "$name is [$inst getOrient], wanted $wanted_orient"
            }
            set column_x0 [expr {$core_x0 + $lane * $column_width - 0.01}]
            set column_x1 [expr {$core_x0 + ($lane + 1) * $column_width + 0.01}]
            if {$x0 < $column_x0 || $x1 > $column_x1} {
                lappend orientation_misses "$name lies outside column $lane"
            }
            dict lappend rows $group [list $lane $x0 $x1 $y0 $y1]
        } elseif {[regexp {^u_(tracker\.u_payload|predictor\.u_lookup_table|predictor\.u_install_table)\.u_macro$} $name]} {
            dict lappend rows middle [list $name $x0 $x1 $y0 $y1]
        } else {
            lappend orientation_misses "$name is not a macro of the floorplan"
        }
    }
    foreach group {write return} {
        if {![dict exists $rows $group] || [llength [dict get $rows $group]] != $lane_count} {
            lappend orientation_misses "the $group-line row does not hold $lane_count macros"
            continue
        }
        set lanes [lsort -integer -index 0 [dict get $rows $group]]
        for {set lane 0} {$lane < $lane_count} {incr lane 2} {
            set west [lindex $lanes $lane]
            set east [lindex $lanes [expr {$lane + 1}]]
            set channel [expr {[lindex $east 1] - [lindex $west 2]}]
            if {$channel < 2.0} {
                lappend orientation_misses "lanes $lane and [expr {$lane + 1}] of the $group lines share no channel ($channel um)"
            }
        }
    }
    if {[dict exists $rows write] && [dict exists $rows return] && [dict exists $rows middle]} {
        set write_top [tcl::mathfunc::max {*}[lmap entry [dict get $rows write] { lindex $entry 4 }]]
        set return_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $rows return] { lindex $entry 3 }]]
        set middle_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $rows middle] { lindex $entry 3 }]]
        set middle_top [tcl::mathfunc::max {*}[lmap entry [dict get $rows middle] { lindex $entry 4 }]]
        if {$write_top > $centre_y - $half} { lappend orientation_misses "the write lines reach the keep-out band" }
        if {$return_bottom < $die_height / 2.0} { lappend orientation_misses "the return lines sit below mid-height" }
        if {$middle_bottom < $write_top || $middle_top > $return_bottom} { lappend orientation_misses "the 128x64 macros leave the middle band" }
        if {[llength [dict get $rows middle]] != 3} { lappend orientation_misses "the middle band holds [llength [dict get $rows middle]] macros" }
    } else {
        lappend orientation_misses "macro rows missing"
    }
    if {[llength $orientation_misses] == 0} {
        pass macros "line-buffer lanes in their columns, mirrored in pairs (MY, R0) round shared channels, write lines south, return lines north, 128x64 in the middle band"
    } else {
        foreach text $orientation_misses { miss macros $text }
    }

    # pins: edge, layer and order
    set edges {}
    set pin_misses {}
    set middle_y [expr {$die_height / 2.0}]
    set write_centre [expr {([lindex [lsort -real -index 3 [dict get $rows write]] 0 3] + [lindex [lsort -real -index 3 [dict get $rows write]] 0 4]) / 2.0}]
    set return_centre [expr {([lindex [lsort -real -index 3 [dict get $rows return]] 0 3] + [lindex [lsort -real -index 3 [dict get $rows return]] 0 4]) / 2.0}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend pin_misses "$name has [llength $pins] pin shapes"
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } else {
            lappend pin_misses "$name is not on the die edge"
            continue
        }
        switch -glob $name {
            mesh_* { set wanted north }
            chan_* { set wanted south }
            mem_* { set wanted east }
            default { set wanted west }
        }
        if {$edge ne $wanted} {
            lappend pin_misses "$name is on the $edge edge, wanted $wanted"
            continue
        }
        set layers [expr {$edge in {north south} ? $pin_layers_north_south : $pin_layers_east_west}]
        if {$layer ni $layers} {
            lappend pin_misses "$name is on $layer, wanted one of $layers"
        }
        dict lappend edges $edge [list [expr {$edge in {north south} ? $x : $y}] $name $layer]
        if {[regexp {^(mesh_req_wdata|mesh_rsp_data|chan_cmd_wdata|chan_rd_data)\[(\d+)\]$} $name -> bus bit]} {
            set lane [expr {$bit < 64 * $lane_count ? $bit / 64 : ($bit - 64 * $lane_count) / 8}]
            if {$x < $core_x0 + $lane * $column_width || $x > $core_x0 + ($lane + 1) * $column_width} {
                lappend pin_misses "$name at x $x um lies outside lane column $lane"
            }
        }
        if {[string match mem_fill_* $name] && abs($y - $return_centre) > $pin_group_span_east / 2.0 + 3.0} {
            lappend pin_misses "$name at y $y um is not beside the return lines (centre $return_centre um)"
        }
        if {[string match mem_req_* $name] && abs($y - $write_centre) > $pin_group_span_east / 2.0 + 3.0} {
            lappend pin_misses "$name at y $y um is not beside the write lines (centre $write_centre um)"
        }
        if {$edge eq "west" && abs($y - $middle_y) > 20.0} {
            lappend pin_misses "$name at y $y um is not at mid-height"
        }
    }
    dict for {edge entries} $edges {
        set previous ""
        set same 0
        foreach entry [lsort -real -index 0 $entries] {
            set layer [lindex $entry 2]
            if {$layer eq $previous} { incr same }
            set previous $layer
        }
        if {$same > 0} {
            lappend pin_misses "$same neighbouring pin pairs on the $edge edge share a layer"
        }
    }
    if {[llength $pin_misses] == 0} {
        pass pins "[tcl::mathop::+ {*}[lmap entries [dict values $edges] { llength $entries }]] signal pins on their edges and layers, alternating layers, lanes over their columns, east groups beside their rows, west pins at mid-height"
    } else {
        foreach text [lrange $pin_misses 0 19] { miss pins $text }
        if {[llength $pin_misses] > 20} { miss pins "and [expr {[llength $pin_misses] - 20}] more" }
    }

    # scan chains
    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        if {[regexp {^SDFH} [$master getName]]} {
            dict set flops [$inst getName] 0
        } else {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain] == 0} { pass scan_flops "[dict size $flops] flops, all scan flops" } else { miss scan_flops "[llength $plain] flops without scan, e.g. [lindex $plain 0]" }
    source $root/flow/lib/scan.tcl
    # Behind a built clock tree the path to the clock port is longer than
    # clock_source follows, so the chains are traced with the tree's own trace.
    source $root/flow/lib/scan_by_leaf.tcl
    set chain_count [expr {$scan_chains_clk + $scan_chains_pclk}]
    set lengths {}
    set chain_misses {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            lappend chain_misses "scan_in\[$index\] drives nothing"
            continue
        }
        set wanted_clock [expr {$index < $scan_chains_clk ? "clk" : "apb_pclk"}]
        set net [$input getNet]
        set length 0
        set last ""
        while 1 {
            set next [next_scan_pin $net]
            if {[llength $next] != 1} {
                lappend chain_misses "chain $index breaks after $length flops ([llength $next] ways on: [join [lmap way $next { expr {[lindex $way 0] eq "bterm" ? [[lindex $way 1] getName] : "[[[lindex $way 1] getInst] getName]/SI"} }] {, }])"
                break
            }
            lassign [lindex $next 0] kind pin
            if {$kind eq "bterm"} {
                if {[$pin getName] ne "scan_out\[$index\]"} {
                    lappend chain_misses "chain $index ends on [$pin getName]"
                }
                break
            }
            set inst [$pin getInst]
            set name [$inst getName]
            if {![dict exists $flops $name]} {
                lappend chain_misses "chain $index reaches $name, which is no scan flop"
                break
            }
            if {[dict get $flops $name]} {
                lappend chain_misses "$name is on a chain twice"
                break
            }
            dict set flops $name 1
            if {[scan_tree_source [$inst findITerm CLK]] ne $wanted_clock} {
                lappend chain_misses "chain $index holds $name, which is not clocked by $wanted_clock"
            }
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_misses "chain $index stops at $name"
                break
            }
        }
        lappend lengths $length
        if {$last ne ""} {
            lassign [data_source $last] kind source
            if {$kind eq "port" && $source in {rst_n apb_presetn} ||
                $kind eq "flop" && [scan_tree_source [$source findITerm CLK]] ne [scan_tree_source [$last findITerm CLK]]} {
                lappend chain_misses "chain $index ends on [$last getName], a synchronizer's first stage"
            }
        }
    }
    set unchained [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]
    if {[llength $unchained]} {
        lappend chain_misses "[llength $unchained] flops on no chain, e.g. [lindex $unchained 0]"
    }
    if {[llength $chain_misses] == 0} {
        pass scan_chains "$chain_count chains ($scan_chains_clk on clk, $scan_chains_pclk on pclk), every flop once, lengths [join $lengths ,]"
    } else {
        foreach text [lrange $chain_misses 0 19] { miss scan_chains $text }
    }

    # layer targets
    set limits [open $root/signoff/msc_slice.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
        error "the limits name no routing layers"
    }
    set levels [dict create]
    set names [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        dict set levels [$layer getName] [$layer getRoutingLevel]
        dict set names [$layer getRoutingLevel] [$layer getName]
    }
    foreach name [list $top_layer $top_supply_layer M6] {
        if {![dict exists $levels $name]} {
            error "$name is no routing layer of the kit"
        }
    }
    set top [dict get $levels $top_layer]
    set supply_top [dict get $levels $top_supply_layer]
    set target_signal [dict keys [dict filter $levels script {name level} { expr {$level <= $top} }]]
    set target_grid [dict keys [dict filter $levels script {name level} { expr {$level > $top && $level <= $supply_top} }]]
    if {$signal_layers eq $target_signal && $strap_layers eq $target_grid} {
        pass layer_settings "signals on [join $signal_layers ,], grid on [join $strap_layers ,], as the limits ($top_layer, $top_supply_layer)"
    } else {
        miss layer_settings "settings give signals [join $signal_layers ,] and grid [join $strap_layers ,], the limits want [join $target_signal ,] and [join $target_grid ,]"
    }

    # routing settings
    set setting_misses {}
    set ranges [dict create]
    foreach {kind range} [list signal $signal_routing_layers clock $clock_routing_layers] {
        if {![regexp {^(\w+)-(\w+)$} $range -> low high] || ![dict exists $levels $low] || ![dict exists $levels $high]} {
            error "cannot read the $kind routing layers $range"
        }
        set low [dict get $levels $low]
        set high [dict get $levels $high]
        dict set ranges $kind [list $low $high]
        if {$low > $high || $high > $top} {
            lappend setting_misses "$kind routing on $range reaches outside the signal layers [join $target_signal ,]"
        }
    }
    lassign [dict get $ranges signal] signal_low signal_high
    foreach {name adjustment} $grt_adjustments {
        if {![dict exists $levels $name] || [dict get $levels $name] < $signal_low || [dict get $levels $name] > $signal_high} {
            lappend setting_misses "an adjustment on $name, outside the signal routing layers $signal_routing_layers"
        } elseif {$adjustment < 0.0 || $adjustment >= 1.0} {
            lappend setting_misses "adjustment $adjustment on $name"
        }
    }
    foreach name [concat $pin_layers_north_south $pin_layers_east_west] {
        if {$name ni $target_signal} {
            lappend setting_misses "pins on $name, outside the signal layers"
        }
    }
    # The database records the layers and adjustments from global routing on;
    # the placed database holds none yet.
    if {[$block getMaxRoutingLayer] > 0} {
        set recorded [list signal [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] \
            clock [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]]
        foreach kind {signal clock} {
            if {[dict get $recorded $kind] ne [dict get $ranges $kind]} {
                lappend setting_misses "the database records $kind routing on levels [join [dict get $recorded $kind] -], the settings [join [dict get $ranges $kind] -]"
            }
        }
        dict for {level name} $names {
            set adjustment [expr {[dict exists $grt_adjustments $name] ? [dict get $grt_adjustments $name] : 0.0}]
            set layer_adjustment [[$tech findLayer $name] getLayerAdjustment]
            if {abs($layer_adjustment - $adjustment) > 0.001} {
                lappend setting_misses [format "the database records adjustment %.2f on %s, the settings %.2f" $layer_adjustment $name $adjustment]
            }
        }
        set recorded_text "as the database records them"
    } else {
        set recorded_text "none recorded in the database yet"
    }
    if {[llength $setting_misses] == 0} {
        pass routing_settings "signals on $signal_routing_layers, clocks on $clock_routing_layers, adjustments [join $grt_adjustments { }], $recorded_text"
    } else {
        foreach text $setting_misses { miss routing_settings $text }
    }

    # keep-out layers
    # The buses cross the keep-out on M6 and M7, so its routing blockage covers
    # every signal layer below M6 and none above.
    set target_keepout [lmap name $target_signal { expr {[dict get $levels $name] < [dict get $levels M6] ? $name : [continue]} }]
    set obstruction_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[overlaps [box_of $box] $keepout_box]} { lappend obstruction_layers [[$box getTechLayer] getName] }
    }
    set obstruction_layers [lsort -unique $obstruction_layers]
    if {[lsort $keepout_layers] eq [lsort $target_keepout] && $obstruction_layers eq [lsort $target_keepout]} {
        pass keepout_layers "routing blockage on [join $keepout_layers ,] in the settings and the database"
    } else {
        miss keepout_layers "settings block [join $keepout_layers ,], the database [join $obstruction_layers ,], wanted [join $target_keepout ,]"
    }

    # grid layers
    # Supply wires on a signal layer other than the rails' M1 and M2 may only be
    # the patches of via stacks, which stay under 1 um (0.62 um on M6 for a
    # six-cut macro stack). A strap runs far longer.
    set wires [dict create]
    set long [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                dict incr wires $layer
                if {$layer ni $strap_layers && $layer ni {M1 M2} && max([$box getDX], [$box getDY]) > $dbu} {
                    dict incr long $layer
                }
            }
        }
    }
    set grid_misses [lmap {layer count} $long { format "%d supply wires over 1 um on %s, outside the grid layers" $count $layer }]
    foreach layer [concat {M1 M2} $strap_layers] {
        if {![dict exists $wires $layer]} { lappend grid_misses "no supply wires on $layer" }
    }
    set counts [join [lmap name [dict values $names] { expr {[dict exists $wires $name] ? "$name [dict get $wires $name]" : [continue]} }] ", "]
    if {[llength $grid_misses] == 0} {
        pass grid_layers "supply wires by layer $counts; rails on M1,M2, straps on [join $strap_layers ,], only via patches between"
    } else {
        foreach text $grid_misses { miss grid_layers $text }
    }

    # The routed signal wires are left to sign-off's routing check. Decoding them
    # all here did not finish in 2 h 15 min on route_13's final database.
}

if {[catch run_checks message]} {
    puts "MISS unreadable: $message"
    exit 2
}
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
