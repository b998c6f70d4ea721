# Threshold-voltage swaps on a routed database. A cell and its twin of another
# threshold voltage have one footprint and the same pin shapes, so a swap keeps
# every wire as routed.

# a cell's name without its threshold-voltage suffix
proc vt_free {name} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} $name {}]
}

proc vt_of {name} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        return ""
    }
    return $vt
}

# The loaded Liberty cell of the twin, or "" when none is loaded.
proc vt_twin_cell {name vt} {
    set cells [get_lib_cells -quiet "[vt_free $name]_ASAP7_75t_$vt"]
    if {[llength $cells] == 0} {
        return ""
    }
    return [lindex $cells 0]
}

proc vt_escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The cells that drive the data pins of the worst path of the given kind (max
# or min), without the macros.
proc vt_path_cells {kind} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    set cells {}
    foreach pin [[[lindex $ends 0] path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[llength $cell] != 1} continue
        if {[vt_of [get_property $cell ref_name]] eq ""} continue
        lappend cells [get_full_name $cell]
    }
    return $cells
}

proc vt_worst {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Swaps cells of the worst setup path, one at a time, to SLVT: each round tries
# every LVT cell of the path and keeps the swap that gains most, so long as hold
# stays at its value or at zero and above. Stops at the margin, at max_swaps or
# when no swap gains. Returns the swaps as {cell from to}.
proc vt_swap_setup {margin_ps max_swaps} {
    set swaps {}
    set tried [dict create]
    set hold_floor [expr {min(0.0, [vt_worst min])}]
    while {[llength $swaps] < $max_swaps} {
        set wns [vt_worst max]
        if {$wns >= $margin_ps} break
        set best ""
        set best_wns $wns
        foreach name [vt_path_cells max] {
            if {[dict exists $tried $name]} continue
            set cell [get_cells [vt_escaped $name]]
            set ref [get_property $cell ref_name]
            if {[vt_of $ref] ne "L"} continue
            set twin [vt_twin_cell $ref SL]
            if {$twin eq ""} continue
            replace_cell $cell $twin
            set trial_wns [vt_worst max]
            set trial_hold [vt_worst min]
            replace_cell $cell [lindex [get_lib_cells $ref] 0]
            if {$trial_wns > $best_wns + 0.01 && $trial_hold >= $hold_floor} {
                set best $name
                set best_wns $trial_wns
                set best_ref $ref
                set best_twin $twin
            }
        }
        if {$best eq ""} {
            puts [format "vt_swap: no swap on the worst path gains setup (%.2f ps)" $wns]
            break
        }
        replace_cell [get_cells [vt_escaped $best]] $best_twin
        dict set tried $best 1
        lappend swaps [list $best $best_ref [get_full_name $best_twin]]
        puts [format "vt_swap: %s %s to SLVT, setup %.2f to %.2f ps" $best $best_ref $wns $best_wns]
    }
    return $swaps
}

# Swaps cells of the worst hold path, one at a time, to the slower twin (SLVT to
# LVT, LVT to RVT where the RVT view is loaded), so long as setup stays at its
# value or at zero and above. Returns the swaps as {cell from to}.
proc vt_swap_hold {margin_ps max_swaps} {
    set swaps {}
    set tried [dict create]
    set setup_floor [expr {min(0.0, [vt_worst max])}]
    while {[llength $swaps] < $max_swaps} {
        set whs [vt_worst min]
        if {$whs >= $margin_ps} break
        set best ""
        set best_whs $whs
        foreach name [vt_path_cells min] {
            if {[dict exists $tried $name]} continue
            set cell [get_cells [vt_escaped $name]]
            set ref [get_property $cell ref_name]
            set slower [dict get {SL L L R R ""} [vt_of $ref]]
            if {$slower eq ""} continue
            set twin [vt_twin_cell $ref $slower]
            if {$twin eq ""} continue
            replace_cell $cell $twin
            set trial_whs [vt_worst min]
            set trial_setup [vt_worst max]
            replace_cell $cell [lindex [get_lib_cells $ref] 0]
            if {$trial_whs > $best_whs + 0.01 && $trial_setup >= $setup_floor} {
                set best $name
                set best_whs $trial_whs
                set best_ref $ref
                set best_twin $twin
            }
        }
        if {$best eq ""} {
            puts [format "vt_swap: no swap on the worst hold path gains (%.2f ps)" $whs]
            break
        }
        replace_cell [get_cells [vt_escaped $best]] $best_twin
        dict set tried $best 1
        lappend swaps [list $best $best_ref [get_full_name $best_twin]]
        puts [format "vt_swap: %s %s slower, hold %.2f to %.2f ps" $best $best_ref $whs $best_whs]
    }
    return $swaps
}
