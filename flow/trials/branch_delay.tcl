# Trial, not in the flow: delay the last clock branches above the leaves toward the
# latest branch's register mean. Run once in the clock tree stage on route_08's
# placement at 8 threads: the latest branch mean was 479.9 ps there (the tree at 8
# threads differs from route_08's at 4), 6 branches got 1 to 3 buffers, and the
# register spread read 108.5 ps against route_08's 108.7 ps, so most of the spread
# lies within the branches. Not judged further (no hold stage or global route).
# Source after flow/lib/clock.tcl; see the route_08 record.

# The tree builder spreads its branches evenly over the die, but the registers are
# not even: on route_08's placement the two branches over the north-east corner,
# where the fill, response and request registers sit beside their pins, carry 700
# registers on long nets and clock them at 516 and 519 ps on average against 445 to
# 498 ps for the other branches (the mean of all registers 474 ps). Each branch
# that drives the leaf buffers gets buffers in series at its driver's output until
# its registers' mean comes within half a buffer of the latest branch's mean. The
# gated and macro branches are placed after this, against the new mean.
# Returns {target changes}, with {driver registers mean_before buffers} per change.
proc delay_early_register_branches {block port buffer_master buffer_ps max_buffers} {
    set branches {}
    foreach net [ungated_tree_nets $block $port] {
        set driver ""
        set leaves 0
        set inner 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
                incr leaves
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                incr inner
            }
        }
        # only the last branches above the leaves, so that no register is delayed twice
        if {$driver eq "" || !$leaves || $inner || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set registers [registers_below $net]
        if {![llength $registers]} continue
        set times [lmap pin $registers { clock_arrival_ps $pin }]
        lappend branches [list $driver [llength $registers] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    if {![llength $branches]} {
        error "no branch of the $port tree drives a leaf buffer"
    }
    set target [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 2 }]]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set changes {}
    foreach branch $branches {
        lassign $branch driver count mean
        set buffers [expr {min($max_buffers, int(round(($target - $mean) / $buffer_ps)))}]
        if {$buffers < 1} continue
        set output [$driver findITerm Y]
        lassign [$output getAvgXY] ok x y
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -net [[$output getNet] getName] -buffer_cell $buffer_master \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name "branch_delay_[$driver getName]_$index"
        }
        lappend changes [list [$driver getName] $count $mean $buffers]
    }
    return [list $target $changes]
}

