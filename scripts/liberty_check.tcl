# Liberty model of one corner against the block's own port timing on the final database

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set min_liberty $::env(MIN_LIBERTY)
set spef $::env(SPEF)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set bound_ps $::env(BOUND_PS)
set load_ff [expr {[info exists ::env(LOAD_FF)] ? $::env(LOAD_FF) : 10.0}]

# The model is nominal, so the block is timed here without derates or uncertainty,
# from ideal input edges at time 0 and into a fixed load, as write_timing_model does.
set clock_ports {clk clk pclk apb_pclk}
set pclk_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_in[16] scan_out[16]}
set held_ports {scan_en test_mode}
set reset_ports {rst_n apb_presetn}

# Liberty table at a load, linear between the two nearest indices
proc table_value {index values load} {
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "table of [llength $values] values on [llength $index] indices"
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
    return [lmap item [split $text ,] { string trim $item }]
}

# Arcs of the model as {port kind edge} -> {related_pin value}. Every line inside a
# timing group must be understood, so that a format change stops the check. An
# output table is read where a parent reads it, at the load plus the capacitance
# that the model gives the pin.
proc read_model {file} {
    global load_ff
    set handle [open $file]
    set arcs {}
    set pin ""
    set group ""
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
            set group ""
            set pin_ff 0.0
            continue
        }
        if {[regexp {^bus\(} $line]} {
            set pin ""
            continue
        }
        if {$pin eq ""} continue
        if {$group eq "" && [regexp {^capacitance : ([-\d.]+);$} $line -> pin_ff]} continue
        if {$line eq "timing() \{"} {
            set group timing
            set related ""
            set type ""
            set table ""
            set index ""
            continue
        }
        if {$group ne "timing"} continue
        if {[regexp {^related_pin : "([^"]+)";$} $line -> related]} continue
        if {[regexp {^timing_type : (\w+);$} $line -> type]} continue
        if {[regexp {^timing_sense : \w+;$} $line]} continue
        if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$} $line -> table]} {
            set index ""
            continue
        }
        if {[regexp {^index_1\("([^"]+)"\);$} $line -> text]} {
            set index [numbers $text]
            continue
        }
        if {[regexp {^values\("([^"]+)"\);$} $line -> text]} {
            set values [numbers $text]
            switch -- $type,$table {
                setup_rising,rise_constraint { set key {setup rise} }
                setup_rising,fall_constraint { set key {setup fall} }
                hold_rising,rise_constraint { set key {hold rise} }
                hold_rising,fall_constraint { set key {hold fall} }
                rising_edge,cell_rise { set key {output rise} }
                rising_edge,cell_fall { set key {output fall} }
                default { set key "" }
            }
            if {$key ne ""} {
                if {[dict exists $arcs [list $pin {*}$key]]} {
                    error "$file:$line_number: second $key arc on $pin"
                }
                set load [expr {[lindex $key 0] eq "output" ? $load_ff + $pin_ff : $load_ff}]
                set value [expr {[llength $values] == 1 ? [lindex $values 0] : [table_value $index $values $load]}]
                dict set arcs [list $pin {*}$key] [list $related $value]
            }
            continue
        }
        if {$line eq "\}"} {
            if {$table ne ""} {
                set table ""
            } else {
                set group ""
            }
            continue
        }
        error "$file:$line_number: unexpected line in a timing group: $line"
    }
    close $handle
    if {![dict size $arcs]} {
        error "$file has no port arcs"
    }
    return $arcs
}

# Worst slack of the paths through a port edge, empty without a path. At a port
# with a zero delay this is the slack of its worst path, as report_checks gives it.
# A port that reaches no check also reads 0, so a zero is looked up path by path.
proc port_slack {port edge side} {
    set slack [get_property $port slack_${side}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1.0e6} {
        return ""
    }
    if {abs($slack) < 1.0e-6} {
        set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        if {![llength [find_timing_paths -${edge}_$direction $port -path_delay $side]]} {
            return ""
        }
    }
    return $slack
}

# One model against the block's figures. Counts, sums and the largest difference
# of each kind go to the caller's summary.
proc compare {label model block} {
    global corner bound_ps clock_ports
    upvar summary summary
    set misses 0
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
        lassign $key name kind edge
        set where "$corner $label $name $kind $edge"
        if {![dict exists $block $key]} {
            puts "MISS $where: model arc [format %.2f [lindex [dict get $model $key] 1]] ps, the block has no path"
            incr misses
            continue
        }
        lassign [dict get $block $key] clock block_ps
        if {![dict exists $model $key]} {
            puts "MISS $where: block [format %.2f $block_ps] ps, the model has no arc"
            incr misses
            continue
        }
        lassign [dict get $model $key] related model_ps
        if {$related ne [dict get $clock_ports $clock]} {
            puts "MISS $where: model arc related to $related, the block's clock is $clock"
            incr misses
            continue
        }
        set difference [expr {$model_ps - $block_ps}]
        if {abs($difference) > $bound_ps} {
            puts [format "MISS %s: model %.2f ps, block %.2f ps, difference %+.2f ps, bound %.1f ps" \
                $where $model_ps $block_ps $difference $bound_ps]
            incr misses
        }
        set group "$label $kind"
        if {![dict exists $summary $group]} {
            dict set summary $group {0 0.0 0.0 none 0}
        }
        lassign [dict get $summary $group] count sum largest at over
        incr count
        set sum [expr {$sum + abs($difference)}]
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set at "$name $edge (model [format %.2f $model_ps] ps, block [format %.2f $block_ps] ps)"
        }
        if {abs($difference) > $bound_ps} { incr over }
        dict set summary $group [list $count $sum $largest $at $over]
    }
    return $misses
}

proc run_check {} {
    global corner liberty min_liberty spef odb bound_ps load_ff clock_ports pclk_ports held_ports reset_ports
    foreach file [list $liberty $min_liberty $spef $odb] {
        if {![file readable $file]} { error "cannot read $file" }
    }
    set model [read_model $liberty]
    set min_model [read_model $min_liberty]
    puts "model: [dict size $model] arcs in [file tail $liberty], [dict size $min_model] in [file tail $min_liberty], outputs read at $load_ff fF and the pin's capacitance"

    read_timing_views $corner
    read_db $odb
    set_thread_count $::threads

    # constraints
    set periods {clk 1000 pclk 10000}
    dict for {clock port} $clock_ports {
        create_clock -name $clock -period [dict get $periods $clock] [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    foreach port $held_ports {
        set_case_analysis 0 [get_ports $port]
    }
    set pclk_side [get_ports $pclk_ports]
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in [concat [dict values $clock_ports] $held_ports]} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set clock [expr {$port in $pclk_side ? "pclk" : "clk"}]
        if {$direction eq "input"} {
            set_input_delay -clock $clock 0 $port
        } else {
            set_output_delay -clock $clock 0 $port
        }
        lappend ports [list $name $clock $direction]
    }
    set_load $load_ff [all_outputs]

    # The resets are asynchronous and enter through synchronizers, so they get no
    # hold check, as in func.sdc. The model gives each an ordinary setup arc to its
    # clock, so they are timed here like data, without func.sdc's maximum delay.
    set_false_path -hold -from [get_ports $reset_ports]

    # clk and pclk cross only through synchronizers and held handshakes, as in func.sdc
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

    # Parasitics after set_load, so that the load reaches each net's reduced model.
    read_spef $spef
    report_parasitic_annotation
    sta::worst_slack_cmd max

    # block figures: setup = period - slack, hold = -slack, output = period - slack
    set block {}
    set early {}
    foreach entry $ports {
        lassign $entry name clock direction
        set port [get_ports $name]
        set period [dict get $periods $clock]
        foreach edge {rise fall} {
            set late_slack [port_slack $port $edge max]
            set early_slack [port_slack $port $edge min]
            if {$direction eq "input"} {
                if {$late_slack ne ""} {
                    dict set block [list $name setup $edge] [list $clock [expr {$period - $late_slack}]]
                }
                if {$early_slack ne ""} {
                    dict set block [list $name hold $edge] [list $clock [expr {-$early_slack}]]
                }
            } else {
                if {$late_slack ne ""} {
                    dict set block [list $name output $edge] [list $clock [expr {$period - $late_slack}]]
                }
                if {$early_slack ne ""} {
                    dict set early [list $name output $edge] [list $clock $early_slack]
                }
            }
        }
    }
    puts "block: [dict size $block] arcs from [llength $ports] ports"

    # The late model against the block's late figures. The early model is read for
    # hold, so its clock-to-output goes against the block's early arrival.
    set block_early [dict merge [dict filter $block script {key value} { expr {[lindex $key 1] ne "output"} }] $early]
    set summary {}
    set misses [compare late $model $block]
    incr misses [compare early $min_model $block_early]
    dict for {group figures} $summary {
        lassign $figures count sum largest at over
        puts [format "INFO %s %s: %d arcs, mean difference %.2f ps, largest %+.2f ps at %s, %d over the bound" \
            $corner $group $count [expr {$sum / $count}] $largest $at $over]
    }
    if {$misses} {
        puts "liberty_check $corner: $misses misses, bound $bound_ps ps"
        return 1
    }
    puts "liberty_check $corner: all within $bound_ps ps"
    return 0
}

if {[catch run_check status]} {
    puts "liberty_check $corner: failed to run: $status"
    exit 2
}
exit $status
