# Scan chains ordered by clock leaf after the tree
#
# Each chain keeps its flops, as the placement stitch chose them, and is
# ordered again: the flops are grouped by the clock net at their CLK pin, the
# groups are visited in serpentine order of their centres, and the flops of a
# group in serpentine order. A scan link then joins two flops on one leaf
# buffer, except between groups. The chain's ports and their port buffers stay;
# buffers that the placement repair put on scan links alone lose their loads and
# are removed. The chain never ends on a synchronizer's first stage.

# The flop whose SI is reached from a net, through buffers and inverters.
proc scan_next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[is_buffer_or_inverter [$inst getMaster]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_next_flops $out]
            }
        }
    }
    return $found
}

# The flops of chain index, in their present order, from scan_in[index].
proc scan_trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next [scan_next_flops $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "chain $index forks after [llength $chain] flops"
        }
        set inst [lindex $next 0]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $chain] > 5000} {
            error "chain $index does not end"
        }
    }
    return $chain
}

# The clock port of a pin, through the built tree (deeper than clock_source).
proc scan_tree_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc scan_restitch_by_leaf {block clk_chains row_height} {
    set clock_of {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set source [scan_tree_source [$inst findITerm CLK]]
        if {$source eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        dict set clock_of $inst $source
    }
    set lengths {}
    set removed 0
    for {set index 0} {$index < $clk_chains + 1} {incr index} {
        set chain [scan_trace_chain $block $index]
        # groups by clock net
        set groups {}
        foreach inst $chain {
            lassign [$inst getLocation] x y
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
        set centres {}
        dict for {name members} $groups {
            set sx 0; set sy 0
            foreach m $members {
                set sx [expr {$sx + [lindex $m 1]}]
                set sy [expr {$sy + [lindex $m 2]}]
            }
            set n [llength $members]
            lappend centres [list $name [expr {$sx / $n}] [expr {$sy / $n}]]
        }
        set order {}
        foreach centre [serpentine $centres $row_height] {
            foreach m [serpentine [dict get $groups [lindex $centre 0]] $row_height] {
                lappend order [lindex $m 0]
            }
        }
        for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
            if {![is_first_stage [lindex $order $position] $clock_of]} break
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        # the net after the scan_in port buffer, and the driver of the scan_out port
        set first_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach iterm [$first_net getITerms] {
            set port_buffer [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$port_buffer getMaster] getName]]} {
                set first_net [[$port_buffer findITerm Y] getNet]
                break
            }
        }
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set out_driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
        }
        # old scan-only buffers, to be removed once they have no loads
        set previous $first_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        if {$out_driver ne "" && [is_buffer_or_inverter [$out_driver getMaster]]} {
            [$out_driver findITerm A] connect $previous
        } else {
            set bterm [$block findBTerm "scan_out\[$index\]"]
            $bterm disconnect
            $bterm connect $previous
        }
        lappend lengths [llength $order]
    }
    # buffers and inverters without loads
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![is_buffer_or_inverter [$inst getMaster]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set loads 0
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                incr removed
                set changed 1
            }
        }
    }
    return [list $lengths $removed]
}
