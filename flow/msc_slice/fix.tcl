source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/names.tcl
source $root/flow/lib/vt_swap.tcl

# Last ECO on the routed ECO database, in the functional mode: what the ECO stage
# leaves is mended here against the extraction that the final stage and sign-off
# read.
# - Nets that carry an instance's name are renamed first (flow/lib/names.tcl),
#   and the renamed database is extracted. The ECO stage extracts without the
#   renaming, so it reads the 58 macro clock chain nets (macro_clock_delay_N_M)
#   without parasitics: route_15's ECO read setup at -13.8 ps where the final
#   stage and sign-off read -0.5 ps.
# - Slew: a net with a load over fix_slew_limit_ps gets a buffer in front of the
#   half of its loads furthest from its driver. The ECO's repair_design reads
#   the global router's estimate of a routed net, by which route_15's scan-enable
#   net net5640 (34 loads, 324.4 ps at FF on the extraction) met its limit.
# - Setup: cells of the worst path are swapped to the SLVT twin of the same cell
#   (flow/lib/vt_swap.tcl), which keeps every wire.
# A new buffer is legalised with every other cell locked, and only the nets whose
# pins changed are routed again.
set fix_slew_limit_ps 300
set fix_setup_margin_ps 2
set fix_max_swaps 60
set fix_route_threads 8
set fix_route_end_iteration 15
set fix_buffer_cell BUFx12f_ASAP7_75t_L

read_stage_built $build/5_3_eco.odb $root/flow/msc_slice/func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X

proc extract_and_read {odb spef} {
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init \
        $::root/flow/msc_slice/extract.tcl >& [file rootname $spef].log
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

metric fix_renamed_nets [rename_nets_named_as_instances $block]
write_db $build/5_4_fix.named.odb
extract_and_read $build/5_4_fix.named.odb $build/5_4_fix.before.spef
file delete $build/5_4_fix.named.odb
report_stage fix_start

# Pins over the slew bound, from the violator report under a bound of
# fix_slew_limit_ps for the whole design.
proc slew_violator_pins {limit_ps file} {
    set_max_transition $limit_ps [current_design]
    report_check_types -max_slew -violators > $file
    set pins {}
    foreach line [split [exec cat $file] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "fix: cannot read the slew report line '$line'"
        }
    }
    return [lsort -unique $pins]
}

set slew_pins [slew_violator_pins $fix_slew_limit_ps $build/5_4_fix.slew_before.rpt]
metric fix_slew_pins_before [llength $slew_pins]
set slew_nets {}
foreach name $slew_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "fix: slew pin $name not found"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slew_nets $net $name
}
metric fix_slew_nets [dict size $slew_nets]

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Slew: the far half of each net's loads behind a new buffer at their centre.
set reroute_nets {}
set inserted 0
if {[dict size $slew_nets] > 0} {
    global_route -start_incremental
    set buffer_master [lindex [get_lib_cells $fix_buffer_cell] 0]
    dict for {net_name pins} $slew_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "fix: net $net_name is not in the database"
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$net getBTerms] ne ""} {
            error "fix: net $net_name has no cell driver or reaches a port"
        }
        lassign [$driver getAvgXY] ok dx dy
        set by_distance {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        }
        set by_distance [lsort -real -index 0 $by_distance]
        set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
        set sx 0.0
        set sy 0.0
        set far_pins {}
        foreach entry $far {
            lassign $entry distance iterm x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            # The database's names carry their escapes already.
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} {
                error "fix: load pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $net_name not found"
            }
            lappend far_pins $pin
        }
        set cx [expr {$sx / [llength $far] / $dbu}]
        set cy [expr {$sy / [llength $far] / $dbu}]
        insert_buffer -buffer_cell $buffer_master -net [get_nets $net_name] \
            -load_pins $far_pins -location [list $cx $cy] \
            -buffer_name fix_slew_buffer_$inserted -net_name fix_slew_net_$inserted
        puts [format "fix: net %s, %d loads, the furthest %d behind fix_slew_buffer_%d at %.2f %.2f um" \
            $net_name [llength $loads] [llength $far] $inserted $cx $cy]
        # insert_buffer may add a number to the names given, so the new net is
        # found from its loads.
        set new_net [[lindex $far 0 1] getNet]
        set on_new_net 0
        foreach entry $far {
            if {[[lindex $entry 1] getNet] eq $new_net} {
                incr on_new_net
            }
        }
        set new_driver ""
        foreach iterm [$new_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set new_driver [$iterm getInst]
            }
        }
        if {$on_new_net != [llength $far] || [llength [$new_net getITerms]] != [llength $far] + 1 ||
            $new_driver eq "" || [[$new_driver getMaster] getName] ne $fix_buffer_cell} {
            error "fix: the buffer for $net_name was not inserted with its [llength $far] loads"
        }
        puts "fix: buffer [$new_driver getName] drives net [$new_net getName]"
        lappend reroute_nets $net_name [$new_net getName]
        incr inserted
    }
}
metric fix_slew_buffers $inserted

# Setup: SLVT twins on the worst paths.
set swaps [vt_swap_setup $fix_setup_margin_ps $fix_max_swaps]
metric fix_setup_swaps [llength $swaps]

# Only masters of existing cells may change, and only in threshold voltage.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after && [vt_free $before] ne [vt_free $after]} {
        error "fix: $name changed from $before to $after, not only in threshold voltage"
    }
}

if {$inserted > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $masters_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    global_connect
    foreach name $reroute_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_thread_count $fix_route_threads
    set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
    detailed_route -save_guide_updates -verbose 1 \
        -droute_end_iter $fix_route_end_iteration \
        -output_drc $build/5_4_fix.drc.rpt
    set_thread_count $threads
    metric fix_route_violations \
        [llength [lsearch -all -inline [split [exec cat $build/5_4_fix.drc.rpt] \n] {violation type*}]]
}
metric fix_changed_nets [llength $reroute_nets]
write_db $build/5_4_fix.func.odb
extract_and_read $build/5_4_fix.func.odb $build/5_4_fix.spef
set_max_transition 320 [current_design]
report_stage fix
metric fix_slew_pins_after [llength [slew_violator_pins $fix_slew_limit_ps $build/5_4_fix.slew_after.rpt]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/5_4_fix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/5_4_fix.hold.rpt
write_metrics $build/5_4_fix.func.metrics
