source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# ECO on the routed database: setup, slew and hold repair against the kit's
# extraction, new and resized cells legalised with every other cell locked, then
# a detailed route of the edited design (see eco_route_scope below).

# ECO settings
# Sign-off read route_14's worst hold at FF 6.1 ps below this stage's own
# extraction (-2.0 against +4.1 ps), so the hold margin is 10 ps.
set eco_hold_margin_ps 10
set eco_hold_buffer_percent 2
set eco_setup_iterations 200
set eco_setup_margin_ps 5
set eco_slew_margin_percent 10
# What the ECO's detailed route starts from. "changed" keeps every wire but those
# of the nets whose pins changed or moved and of the nets in the route stage's
# violations. "all" takes every signal wire off and routes the edited design
# again from its guides: on route_09 (run record route_10) it took longer than
# the route stage and converged worse.
# On route_09 and route_11 the "changed" route stopped in its first iteration
# with DRT-1231 ("Pin ... does not have access point") on two pins of nets that
# the ECO had not touched. A retry that took those nets' wires off and routed
# again, up to three times, was added after route_11 and taken out after
# route_13: the router did not stop there on route_12's or route_13's databases,
# so the retry never ran, and no database that raises the error is left to try
# it on. The stage now stops on any router error.
set eco_route_scope changed
set eco_route_end_iteration 15
# An ECO is for a route that has converged: above this many routing violations
# the stage changes nothing, since its own detailed route would have to repair
# the whole die.
set eco_max_route_violations 1000
# route_07's ECO (repair on, 1,021 cells changed, 2,305 nets rerouted) was
# stopped when the router's first iteration counted 2.8 million violations at
# 70% of the die. That session had extracted the routed database before its
# edits, and extraction takes the router's patches off every wire it reads
# (route_07's final database lost 18,032 patches that way), so the router found
# every patched net in violation. Extraction now runs in a session of its own
# (flow/msc_slice/extract.tcl), before the edits on the routed database and after
# them on the written ECO database, and this session reads the SPEF.
# ECO_EDITS=0 (make's variable, default 1) writes the routed database unchanged.
set eco_edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : 0}]
if {$eco_edits ni {0 1}} {
    error "ECO_EDITS must be 0 or 1, not $eco_edits"
}
metric eco_edits $eco_edits
# Detailed routing runs on eight threads here, pinned, so that it repeats exactly;
# route_12e routed clean at eight (35.5 GB), leaving the other cores free.
set eco_route_threads 8
if {$eco_route_scope ni {changed all}} {
    error "eco_route_scope must be changed or all, not $eco_route_scope"
}
metric eco_route_scope $eco_route_scope

read_stage_built $build/5_2_route.odb $root/flow/msc_slice/func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance.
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

extract_and_read $build/5_2_route.odb $build/5_3_eco.before.spef
set eco_written 0
report_stage eco_start
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# A signature of each signal net: its instance pins with their cells' footprints
# and places. A cell swapped to another threshold voltage keeps its footprint and
# its pin shapes, so its nets keep their wires.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}] \
                [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list port [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Violations that the route stage left, from its report.
set route_violations [llength [lsearch -all -inline [split [exec cat $build/5_2_route.drc.rpt] \n] {violation type*}]]
metric eco_route_violations_before $route_violations

# Slew and capacitance misses at the start.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical_before [electrical_misses]
metric eco_start_electrical_misses $electrical_before

# The signal nets of the route stage's violations. Their wires come off, so that
# the ECO's detailed route routes them again, with or without edits.
set violation_nets {}
foreach line [split [exec cat $build/5_2_route.drc.rpt] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    # Split on spaces, not as a Tcl list: the report writes a bus bit's net as
    # the database names it, with its brackets escaped (request_data\[505\]),
    # and a list would drop the backslashes (route_11).
    foreach src [split [string trim $srcs] " "] {
        if {$src eq ""} continue
        if {[regexp {^net:(.+)$} $src -> name] && $name ni {VDD VSS}} {
            lappend violation_nets $name
        }
    }
}
set violation_nets [lsort -unique $violation_nets]
foreach name $violation_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: net $name of the route stage's violations is not in the database"
    }
}
metric eco_violation_nets [llength $violation_nets]

set reroute_nets {}
set edited 0
if {$route_violations > $eco_max_route_violations} {
    puts "eco: $route_violations routing violations, over $eco_max_route_violations; the route has not converged, nothing changed"
} elseif {!$eco_edits} {
    # Routing the violations' nets again without edits is not done: on route_09
    # it stopped with the same DRT-1231 on the same two untouched pins (run
    # record route_10), so the router cannot yet work on its own routed database.
    puts "eco: edits are off; the routed database is written unchanged"
} elseif {$setup_before >= 0.0 && $hold_before >= 0.0 && $electrical_before == 0} {
    puts "eco: no timing or electrical miss on the routed database; no edits"
    set reroute_nets $violation_nets
} else {
    set edited 1
    set signatures_before [net_signatures $block]
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    # The global router takes up the routed guides and reroutes only what the
    # repair touches. Buffer removal, pin swaps and cloning are left out: on a copy
    # of the globally routed database, buffer removal left a merged net whose
    # guides the incremental router could not read (GRT-0265), and without them
    # the incremental route completed.
    global_route -start_incremental
    repair_electrical -slew_margin $eco_slew_margin_percent
    if {$setup_before < 0.0} {
        repair_timing -setup -setup_margin $eco_setup_margin_ps -max_iterations $eco_setup_iterations \
            -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    }
    set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt_cells
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent
    set_cell_use

    # Only new and resized cells move in legalisation.
    set locked {}
    set moved_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moved_cells
        }
    }
    metric eco_new_or_resized_cells $moved_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Each net whose pins changed or moved is routed again.
    set signatures_after [net_signatures $block]
    dict for {name pins} $signatures_after {
        if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
            lappend reroute_nets $name
        }
    }
    global_route -end_incremental
    global_connect
    set reroute_nets [lsort -unique [concat $reroute_nets $violation_nets]]
}
metric eco_changed_nets [llength $reroute_nets]

if {[llength $reroute_nets] > 0} {
    # With edits, the route scope decides which wires come off (see
    # eco_route_scope); without, only those of the violations' nets.
    set unrouted 0
    if {$edited && $eco_route_scope eq "all"} {
        set nets [$block getNets]
    } else {
        set nets [lmap name $reroute_nets {$block findNet $name}]
    }
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }

    set_thread_count $eco_route_threads
    set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
    detailed_route -save_guide_updates -verbose 1 \
        -droute_end_iter $eco_route_end_iteration \
        -output_drc $build/5_3_eco.drc.rpt
    metric eco_unrouted_nets $unrouted
    set_thread_count $threads
    metric eco_route_violations \
        [llength [lsearch -all -inline [split [exec cat $build/5_3_eco.drc.rpt] \n] {violation type*}]]
    write_db $build/5_3_eco.odb
    set eco_written 1
    extract_and_read $build/5_3_eco.odb $build/5_3_eco.after.spef
}
report_stage eco

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/5_3_eco.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/5_3_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco.electrical.rpt
write_metrics $build/5_3_eco.metrics
if {!$eco_written} {
    write_db $build/5_3_eco.odb
}
