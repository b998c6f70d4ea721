# Bus plan figures of msc_slice as built: station positions and worst setup slack per bus

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
set corner SS
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/flow/msc_slice/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set out [expr {[info exists ::env(MEASURE_BUILD)] ? $::env(MEASURE_BUILD) : "$root/build/measure"}]/bus_plan.txt

# Stations by instance name, the bit being the pattern's first group. Only the
# 512 data bits of each are counted. A planned position is a range of offsets
# from one edge of a macro row, or from the die edge for a port register, so that
# it carries over to the outline as built. The install station is not in the
# plan, and the request station, fill and victim registers only as built.
set register_bit {\\?\[(\d+)\\?\]\$}
set slot {\\?\[\d+\\?\]}
set stations [list \
    [list hit "channel read register" "^read_data$register_bit" 512 {die_bottom 5 5} "y 5"] \
    [list hit "middle station" "^u_data_path\\.middle_data$register_bit" 512 {write_top 6 16} "y 45 to 55"] \
    [list hit "upper station" "^response_data$register_bit" 512 {return_bottom -19 -9} "y 185 to 195"] \
    [list hit "mesh response register" "^mesh_rsp_data$register_bit" 512 {die_top -5 -5} "y 238"] \
    [list request "mesh request register" "^request_data$register_bit" 512 {die_top -5 -5} "y 238"] \
    [list request "request station" "^u_data_path\\.station_data$register_bit" 512 {return_top 1 11} "not planned"] \
    [list request "holding queue" "^u_data_path\\.g_slot$slot\\.data$register_bit" 1536 {write_top 0 19} "y 39 to 58"] \
    [list install "install station" "^install_data$register_bit" 512 {} "none"] \
    [list install "channel write-data register" "^chan_cmd_wdata$register_bit" 512 {die_bottom 5 5} "y 5"] \
    [list fill "fill register" "^fill_data$register_bit" 512 {return_bottom -9 38} "not planned"] \
    [list victim "victim register" "^mem_req_data$register_bit" 512 {write_bottom -11 28} "not planned"]]

set buses {
    hit "hit data north"
    request "request write data south"
    install "install data south"
    fill "fill in"
    victim "victim out"
}

# Steps of each bus, from and to a station, a port bus or the line-buffer macros'
# pins. The planned lengths are those of the bus plan's hit path.
set steps {
    {hit {port chan_rd_data} {station "channel read register"} ""}
    {hit {station "channel read register"} {station "middle station"} 45}
    {hit {station "middle station"} {station "upper station"} 140}
    {hit {station "upper station"} {station "mesh response register"} 45}
    {hit {station "mesh response register"} {port mesh_rsp_data} ""}
    {request {port mesh_req_wdata} {station "mesh request register"} ""}
    {request {station "mesh request register"} {station "request station"} ""}
    {request {station "request station"} {station "holding queue"} ""}
    {request {station "holding queue"} {macro write wdata_in} ""}
    {install {macro return rdata_out} {station "install station"} ""}
    {install {macro write rdata_out} {station "install station"} ""}
    {install {station "install station"} {station "channel write-data register"} ""}
    {install {station "channel write-data register"} {port chan_cmd_wdata} ""}
    {fill {port mem_fill_data} {station "fill register"} ""}
    {fill {station "fill register"} {macro return wdata_in} ""}
    {fill {station "fill register"} {station "upper station"} ""}
    {victim {macro write rdata_out} {station "install station"} ""}
    {victim {station "install station"} {station "victim register"} ""}
    {victim {station "victim register"} {port mem_req_data} ""}
}

set misses 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc number {value {digits 1}} {
    return [format %.${digits}f $value]
}

# reStructuredText simple table with columns as wide as their contents
proc simple_table {header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths title $header { format %-${width}s $title }] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# the line-buffer macros of one group, by lane
proc line_macros {block group} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_${group}_lines\\.g_lane\\\\?\\\[(\\d+)\\\\?\\\]\\.u_sram\\.u_macro\$" [$inst getName] -> lane]} {
            dict set found $lane $inst
        }
    }
    if {[dict size $found] != $::lane_count} {
        error "found [dict size $found] $group-line macros, wanted $::lane_count"
    }
    return $found
}

# {bit {x y} ...} of a step's end, for the bit lengths
proc end_locations {block kind name located} {
    set places {}
    switch $kind {
        station {
            foreach entry [dict get $located $name] {
                lassign $entry bit x y
                dict lappend places $bit [list $x $y]
            }
        }
        port {
            for {set bit 0} {$bit < 512} {incr bit} {
                set bterm [$block findBTerm "$name\[$bit\]"]
                if {$bterm eq "NULL"} {
                    error "no port $name\[$bit\]"
                }
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                dict lappend places $bit [centre $box]
            }
        }
    }
    return $places
}

proc end_label {end} {
    lassign $end kind name pin
    switch $kind {
        port { return "$name ports" }
        macro { return "$name-line $pin" }
    }
    return $name
}

# timer objects of a step's end, as -from or -to arguments. Objects are found by
# exact name, since the instance names hold escaped brackets.
proc end_objects {block kind name pin located side} {
    switch $kind {
        station {
            set names [lmap entry [dict get $located $name] { lindex $entry 3 }]
            if {$side eq "from"} {
                return [lmap instance $names { sta::find_instance $instance }]
            }
            return [lmap instance $names { sta::find_pin $instance/D }]
        }
        port {
            set ports {}
            for {set bit 0} {$bit < 512} {incr bit} {
                lappend ports [get_ports "$name\[$bit\]"]
            }
            return $ports
        }
        macro {
            set objects {}
            dict for {lane inst} [line_macros $block $name] {
                if {$side eq "from"} {
                    lappend objects [sta::find_instance [$inst getName]]
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[string match ${pin}* [[$iterm getMTerm] getName]]} {
                        lappend objects [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                    }
                }
            }
            return $objects
        }
    }
    error "unknown step end $kind"
}

proc run_plan {} {
    global corner odb sdc spef kit out stations buses steps misses threads
    foreach file [concat [list $odb $sdc] [expr {$spef ne "" ? [list $spef] : {}}]] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    read_timing_views $corner
    read_db $odb
    set block [ord::get_db_block]
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set_thread_count $threads

    # Before the clock tree is built, the clock port drives the registers directly,
    # and propagated clocks would time that net. Such a database is timed with ideal
    # clocks, as its stage reports are.
    set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
    set ::clock_tree_built [expr {$clock_loads < 100}]
    set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

    # The SPEF follows the constraints, because a load set after it is timed wrongly.
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF [file tail $spef]"
    } else {
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }

    # macro rows and die edges as built
    set edges(die_bottom) [um [[$block getDieArea] yMin]]
    set edges(die_top) [um [[$block getDieArea] yMax]]
    set core [$block getCoreArea]
    set core_x0 [um [$core xMin]]
    set column_width [expr {[um [$core dx]] / $::lane_count}]
    foreach group {write return} {
        set bottom 1e9
        set top -1e9
        dict for {lane inst} [line_macros $block $group] {
            set box [$inst getBBox]
            set bottom [expr {min($bottom, [um [$box yMin]])}]
            set top [expr {max($top, [um [$box yMax]])}]
        }
        set edges(${group}_bottom) $bottom
        set edges(${group}_top) $top
    }

    # stations
    set located {}
    foreach station $stations {
        lassign $station bus name pattern wanted
        dict set located $name {}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set instance [$inst getName]
        foreach station $stations {
            lassign $station bus name pattern
            if {[regexp $pattern $instance -> bit] && $bit < 512} {
                dict lappend located $name [list $bit {*}[centre [$inst getBBox]] $instance]
                break
            }
        }
    }
    set station_rows {}
    foreach station $stations {
        lassign $station bus name pattern wanted plan plan_text
        set entries [dict get $located $name]
        if {[llength $entries] != $wanted} {
            puts "MISS station $name: found [llength $entries] registers by the pattern $pattern, wanted $wanted"
            incr misses
            if {![llength $entries]} continue
        }
        set xs [lmap entry $entries { lindex $entry 1 }]
        set ys [lmap entry $entries { lindex $entry 2 }]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set off_lane 0
        foreach entry $entries {
            lassign $entry bit x
            set column_x0 [expr {$core_x0 + ($bit / 64) * $column_width}]
            if {$x < $column_x0 || $x > $column_x0 + $column_width} { incr off_lane }
        }
        set off_plan "-"
        if {[llength $plan]} {
            lassign $plan edge low high
            set planned [expr {$low == $high ? [number [expr {$edges($edge) + $low}]] : \
                "[number [expr {$edges($edge) + $low}]] to [number [expr {$edges($edge) + $high}]]"}]
            set off_plan [number [expr {max(0.0, $edges($edge) + $low - $mean_y, $mean_y - $edges($edge) - $high)}]]
        } else {
            set planned "-"
        }
        lappend station_rows [list [dict get $buses $bus] $name [llength $entries] [number $mean_x] [number $mean_y] \
            "[number [tcl::mathfunc::min {*}$xs]] to [number [tcl::mathfunc::max {*}$xs]]" \
            "[number [tcl::mathfunc::min {*}$ys]] to [number [tcl::mathfunc::max {*}$ys]]" \
            $off_lane $plan_text $planned $off_plan]
    }
    if {$misses} {
        error "$misses stations not found"
    }

    # worst setup slack and bit length of each step
    set step_rows {}
    set worst {}
    foreach step $steps {
        lassign $step bus from to planned_length
        lassign $from from_kind from_name from_pin
        lassign $to to_kind to_name to_pin
        set paths [find_timing_paths -path_delay max -group_path_count 1 \
            -from [end_objects $block $from_kind $from_name $from_pin $located from] \
            -to [end_objects $block $to_kind $to_name $to_pin $located to]]
        set label "[end_label $from] to [end_label $to]"
        if {![llength $paths]} {
            puts "MISS step $label: no timed path"
            incr misses
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set note [expr {"macro" in [list $from_kind $to_kind] ? "estimate, typical-only SRAM view" : ""}]
        if {![dict exists $worst $bus] || $slack < [lindex [dict get $worst $bus] 0]} {
            dict set worst $bus [list $slack $label $note]
        }

        # Manhattan length from each bit's source to its destination
        set length "-"
        if {$from_kind ne "macro" && $to_kind ne "macro"} {
            set sources [end_locations $block $from_kind $from_name $located]
            set lengths {}
            dict for {bit places} [end_locations $block $to_kind $to_name $located] {
                foreach place $places {
                    foreach source [dict get $sources $bit] {
                        lappend lengths [expr {abs([lindex $place 0] - [lindex $source 0]) + abs([lindex $place 1] - [lindex $source 1])}]
                    }
                }
            }
            set length "[number [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] 0] / [number [tcl::mathfunc::max {*}$lengths] 0]"
        }
        lappend step_rows [list [dict get $buses $bus] $label [number $slack] $endpoint $length \
            [expr {$planned_length eq "" ? "-" : $planned_length}] $note]
    }

    set bus_rows {}
    dict for {bus title} $buses {
        if {![dict exists $worst $bus]} continue
        lassign [dict get $worst $bus] slack label note
        lappend bus_rows [list $title [number $slack] $label $note]
    }

    set text [join [list \
        ".. Generated by scripts/bus_plan.tcl (make bus_plan) from [file tail $odb] at $corner, [file tail $sdc], $parasitics, $clocks." \
        "" \
        "Stations. Positions in um are instance centres, and off lane counts the bits outside their lane column." \
        "Off plan is the distance of the mean y from the planned range." \
        "The planned y is the bus plan's figure on its estimated outline, then the same offset from the macro rows or die edge as built" \
        "(write lines [number $edges(write_bottom)] to [number $edges(write_top)], return lines [number $edges(return_bottom)] to [number $edges(return_top)])." \
        "" \
        [simple_table {Bus Station Bits "Mean x" "Mean y" "x range" "y range" "Off lane" "Planned y (plan)" "Planned y (built)" "Off plan"} $station_rows] \
        "" \
        "Steps. Worst setup slack in ps, and the bit length in um from source to destination (mean / max, Manhattan)." \
        "" \
        [simple_table {Bus Step Slack "Worst endpoint" "Length" "Planned length" Note} $step_rows] \
        "" \
        "Worst setup slack per bus, in ps." \
        "" \
        [simple_table {Bus Slack "At step" Note} $bus_rows]] \n]
    puts $text
    file mkdir [file dirname $out]
    set handle [open $out w]
    puts $handle $text
    close $handle
    puts "bus_plan: written to $out"
}

if {[catch run_plan message]} {
    puts "MISS unreadable: $message"
    exit 2
}
if {$misses} {
    puts "bus_plan: $misses misses"
    exit 1
}
exit 0
