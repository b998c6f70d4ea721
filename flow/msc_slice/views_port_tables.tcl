# Clock-to-output tables of the Liberty models, measured at the ports
#
# write_timing_model ends each clock-to-output arc at the output buffer's pin and
# leaves out the wire to the port. The tables are therefore measured at the port,
# at each load of the model's index, in the session that wrote the model.

proc numbers {text} {
    return [lmap item [split $text ,] { string trim $item }]
}

set handle [open $model]
set lines [split [read $handle] \n]
close $handle

# load index of the output tables
set loads {}
foreach line $lines {
    if {[regexp {^\s*variable_1 : total_output_net_capacitance;} $line]} {
        set template_found 1
    }
    if {[info exists template_found] && [regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
        set loads [numbers $text]
        break
    }
}
if {[llength $loads] < 2} {
    error "views_port_tables: no load index in $model"
}

# The model is nominal, as write_timing_model makes it.
unset_timing_derate

# Arrival and slew at each port, late and early, at each load. The parasitics are
# read again after every set_load, because a net's reduced model keeps the load it
# was made with.
set measured {}
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set path [find_timing_paths -${edge}_to $port -path_delay $side]
                if {![llength $path]} continue
                set points [get_property $path points]
                set arrival [get_property [lindex $points end] arrival]
                dict lappend measured [list $name $edge $side delay] $arrival
                dict lappend measured [list $name $edge $side slew] [get_property $port slew_${side}_$edge]
            }
        }
    }
}

# Both models are the tool's model with new output tables. The output pins get no
# capacitance, since their wire is now inside the tables, and a parent adds a
# pin's capacitance to the load at which it reads them.
set tables {cell_rise {rise delay} cell_fall {fall delay} rise_transition {rise slew} fall_transition {fall slew}}
set rewritten 0
foreach {file side} [list $output max $output_min min] {
    set copy {}
    set pin ""
    set direction ""
    set type ""
    set key ""
    set line_number 0
    foreach line $lines {
        incr line_number
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set direction ""
            set type ""
        } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
        } elseif {$direction eq "output" && [regexp {^(\s*)capacitance : [-\d.]+;$} $line -> indent]} {
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        } elseif {$direction eq "output" && [regexp {^\s*(\w+)\(template_\w+\) \{$} $line -> table]} {
            set key ""
            if {$type ni {rising_edge falling_edge}} {
                error "views_port_tables: $model:$line_number: output $pin has a $type arc"
            }
            if {![dict exists $tables $table]} {
                error "views_port_tables: $model:$line_number: unknown table $table on $pin"
            }
            lassign [dict get $tables $table] edge quantity
            set key [list $pin $edge $side $quantity]
        } elseif {$key ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> text]} {
            if {[numbers $text] != $loads} {
                error "views_port_tables: $model:$line_number: $pin has its own load index"
            }
        } elseif {$key ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
            if {![dict exists $measured $key]} {
                error "views_port_tables: $pin has a $type arc in the model but no $side path in the block"
            }
            set values [dict get $measured $key]
            if {[llength $values] != [llength $loads]} {
                error "views_port_tables: $pin [lrange $key 1 end] has a path at only [llength $values] of the loads"
            }
            # A launch from another clock edge would differ by a whole period.
            set old [numbers $text]
            foreach value $values was $old {
                if {$quantity eq "delay" && abs($value - $was) > 100.0} {
                    error "views_port_tables: $pin [lrange $key 1 end] measured $value ps against the model's $was ps"
                }
            }
            set line "$head[join [lmap value $values { format %.5f $value }] ,]$tail"
            set key ""
            incr rewritten
        }
        lappend copy $line
    }
    set handle [open $file w]
    puts -nonewline $handle [join $copy \n]
    close $handle
}
puts "views_port_tables: $rewritten tables rewritten at [llength $loads] loads, [dict size $measured] port figures"
