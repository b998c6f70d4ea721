# Placed standard cells of a database by what they serve, each cell counted once

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]

set clock_ports {clk apb_pclk}
set scan_control_ports {scan_en test_mode}
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc input_iterms {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Cells reached from a port's net through buffers and inverters, and clock gates
# where through_gates is set, as inst -> 1.
proc buffer_cone {block ports through_gates} {
    set found {}
    set queue {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net at port $name" }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[dict exists $found $inst]} continue
            if {[is_buffer $inst] || ($through_gates && [is_clock_gate $inst])} {
                dict set found $inst 1
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return $found
}

# Flops whose D input is reached from a data input port, or whose output reaches a
# data output port, through buffers and inverters alone, as inst -> 1
proc port_registers {block skip} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set queue [list $net]
            set seen {}
            while {[llength $queue]} {
                set queue [lassign $queue net]
                foreach iterm [input_iterms $net] {
                    set inst [$iterm getInst]
                    if {[is_buffer $inst] && ![dict exists $seen $inst]} {
                        dict set seen $inst 1
                        lappend queue {*}[output_nets $inst]
                    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found $inst 1
                    }
                }
            }
        } else {
            for {set depth 0} {$depth < 32} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    dict set found $inst 1
                    break
                }
                if {![is_buffer $inst]} break
                set input [lindex [input_iterms_of $inst] 0]
                if {$input eq ""} break
                set net [$input getNet]
            }
        }
    }
    return $found
}

# true when every sink below a buffer, through further buffers, is a scan input or port
proc feeds_scan_only {inst} {
    set queue [output_nets $inst]
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {![string match scan_out* [$bterm getName]]} { return 0 }
                incr sinks
            }
        }
        foreach iterm [input_iterms $net] {
            set sink [$iterm getInst]
            if {[is_buffer $sink]} {
                lappend queue {*}[output_nets $sink]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                incr sinks
            } else {
                return 0
            }
        }
    }
    return [expr {$sinks > 0}]
}

proc census {} {
    global odb clock_ports scan_control_ports physical_types
    if {![file readable $odb]} { error "cannot read $odb" }
    read_db $odb
    set block [ord::get_db_block]

    set clock_cone [buffer_cone $block $clock_ports 1]
    set scan_cone [buffer_cone $block $scan_control_ports 0]
    set port_flops [port_registers $block [concat $clock_ports $scan_control_ports rst_n apb_presetn]]

    set counts {}
    set physical 0
    set macros 0
    set flop_output_inverters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getType] in $physical_types} {
            incr physical
            continue
        }
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[is_clock_gate $inst]} {
            set group "clock gates"
        } elseif {[$master isSequential]} {
            # Flops that drive a unit's output port are named after the net above it.
            if {[string match u_tracker.* $name]} {
                set group "flops, tracker"
            } elseif {[regexp {^(u_data_path\.(g_slot|queue_|slot_)|queue_(count|valid|lines)\y)} $name]} {
                set group "flops, holding queue"
            } elseif {[regexp {^(u_data_path\.|(response_data|install_data|station_valid)\y)} $name]} {
                set group "flops, data stations"
            } elseif {[dict exists $port_flops $inst]} {
                set group "flops, port registers"
            } else {
                set group "flops, other"
            }
        } elseif {[dict exists $clock_cone $inst]} {
            set group "clock tree"
        } elseif {[regexp {^hold\d+$} $name]} {
            set group [expr {[feeds_scan_only $inst] ? "hold buffers, scan chains" : "hold buffers, functional"}]
        } elseif {[dict exists $scan_cone $inst]} {
            set group "scan enable and test mode buffers"
        } elseif {[regexp {^(input|output)\d+$} $name]} {
            set group "port buffers"
        } elseif {[regexp {^_\d+_$} $name]} {
            set group "synthesized logic"
            if {[string match INV* [$master getName]]} {
                set input [lindex [input_iterms_of $inst] 0]
                set driver [expr {$input eq "" ? "NULL" : [[$input getNet] getFirstOutput]}]
                if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
                    incr flop_output_inverters
                }
            }
        } elseif {[is_buffer $inst] || [regexp {^(place|wire|rebuffer|load_slew|clone|split)\d+$} $name]} {
            set group "timing and slew repair"
        } else {
            set group "other"
        }
        dict incr counts $group
    }

    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts ".. Generated by scripts/cell_census.tcl from [file tail $odb] (make cell_census)."
    puts ""
    puts ".. csv-table:: Placed standard cells of [file tail $odb]"
    puts "   :header: \"Group\", \"Cells\", \"Share\""
    puts "   :widths: 50, 14, 14"
    puts ""
    set order {
        "flops, tracker" "flops, holding queue" "flops, data stations" "flops, port registers" "flops, other"
        "clock gates" "clock tree" "hold buffers, functional" "hold buffers, scan chains"
        "scan enable and test mode buffers" "port buffers" "timing and slew repair" "synthesized logic" "other"
    }
    foreach group $order {
        if {![dict exists $counts $group]} continue
        set count [dict get $counts $group]
        puts [format "   \"%s\", \"%s\", %.1f%%" $group [commas $count] [expr {100.0 * $count / $total}]]
    }
    puts [format "   \"all\", \"%s\", 100.0%%" [commas $total]]
    puts ""
    puts "INFO synthesized inverters driven by a flop: [commas $flop_output_inverters]"
    puts "INFO macros [commas $macros], taps and fill [commas $physical], not counted above"
    if {[dict exists $counts other]} {
        error "[dict get $counts other] cells fit no group"
    }
}

proc input_iterms_of {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
}

proc commas {number} {
    while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
    return $number
}

if {[catch census message]} {
    puts stderr "cell_census: $message"
    exit 2
}
exit 0
