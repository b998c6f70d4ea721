# openroad session helpers

proc read_timing_views {corner} {
    # output pins with timing groups in the kit's SIMPLE libraries
    suppress_message STA 1212
    foreach file [concat [kit_liberty $corner {L SL}] [kit_macro_liberty]] {
        read_liberty $file
    }
    # The port drivers of the constraints are RVT buffers, read for them alone.
    read_liberty $::kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

# after the design is loaded
proc set_cell_use {} {
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
    set_dont_use [get_lib_cells $::dont_use_cells]
}

# Electrical repair with test_mode free. Under the functional case analysis the
# reset bypass nets (test_mode AND rst_n, 18 loads) are constant, and
# repair_design leaves a constant net alone, while sign-off's slew check counts
# it: route_14 ended with one such net at 560 ps.
proc repair_electrical {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

proc read_stage {odb sdc} {
    read_timing_views SS
    read_db $odb
    set_cell_use
    read_sdc $sdc
    source $::kit/setRC.tcl
    set_thread_count $::threads
}

proc metric {name value} {
    global metrics
    dict set metrics $name $value
    puts [format "metric %-28s %s" $name $value]
}

proc write_metrics {file} {
    global metrics
    set handle [open $file w]
    dict for {name value} $metrics {
        puts $handle "$name $value"
    }
    close $handle
}

proc read_metrics {file} {
    set handle [open $file]
    set found {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        dict set found [lindex $line 0] [lindex $line 1]
    }
    close $handle
    return $found
}

# standard cells by threshold voltage, without taps and fill
proc vt_counts {} {
    set counts {L 0 SL 0 R 0 other 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set counts [vt_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    metric ${stage}_cells $cells
    metric ${stage}_slvt_share [format %.4f [expr {double([dict get $counts SL]) / $cells}]]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    metric ${stage}_cell_area_um2 [format %.1f $area]
    metric ${stage}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    metric ${stage}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    metric ${stage}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Boxes for the layout picture: die, macros, blockages, cells by kind, pins.
proc write_layout_shapes {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set handle [open $file w]
    set die [$block getDieArea]
    puts $handle [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $handle [format "blockage %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master isSequential]} {
            set kind flop
        } elseif {[regexp {^(BUF|HB)} $name]} {
            set kind buffer
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $handle [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
    }
    close $handle
}

# After the clock tree: the slow and the fast corner, so that hold is repaired at
# both, and ports budgeted from the built tree.
proc read_views_two_corners {} {
    suppress_message STA 1212
    define_corners SS FF
    foreach corner {SS FF} {
        foreach file [concat [kit_liberty $corner {L SL}] [kit_macro_liberty]] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $::kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    }
}

proc read_stage_built {odb sdc} {
    read_views_two_corners
    read_db $odb
    set_cell_use
    source $::kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc $sdc
    set_thread_count $::threads
}
