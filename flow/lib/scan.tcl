# scan: swap flops for scan flops, stitch chains by placement

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_buffer_or_inverter {master} {
    return [regexp {^(BUF|INV|HB)[a-z0-9]*_ASAP7_75t_} [$master getName]]
}

# Each DFFHQNxN is replaced by SDFHxN of the same Vt under the same name, with its
# scan enable on the enable port and its scan input left open for the stitch.
proc scan_swap {block enable_port} {
    set db [ord::get_db]
    set enable [port_net $block $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[regexp {^(ICG|SDFH)} [$master getName]]} continue
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
            error "flop [$inst getName] is a [$master getName], which has no scan twin"
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# the port whose net reaches this clock pin through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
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

# The driver of a flop's D pin, looking back through buffers and inverters: a port
# name, or a flop instance.
proc data_source {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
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
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return [list flop $source]
        }
        if {![is_buffer_or_inverter [$source getMaster]]} {
            return ""
        }
        set iterm [$source findITerm A]
    }
    return ""
}

# scan flops by clock port, each as {instance x y}
proc scan_flops_by_clock {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $source [list $inst $x $y]
    }
    return $flops
}

# A synchronizer's first stage samples an asynchronous port or a flop of the
# other clock.
proc is_first_stage {inst clock_of} {
    lassign [data_source $inst] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n apb_presetn}}]
    }
    if {$kind eq "flop"} {
        return [expr {[dict get $clock_of $source] ne [dict get $clock_of $inst]}]
    }
    return 0
}

# Flops in serpentine order: rows of the given height, west to east, then back.
proc serpentine {flops row_height} {
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend rows [expr {int($y / $row_height)}] $flop
    }
    set ordered {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {$turn} {
            set line [lreverse $line]
        }
        lappend ordered {*}$line
        set turn [expr {!$turn}]
    }
    return $ordered
}

# Splits flops into bands by height and each band into columns, with equal counts.
proc partition {flops bands columns} {
    set groups {}
    set sorted [lsort -integer -index 2 $flops]
    set total [llength $sorted]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $total / $bands}]
        set last [expr {($band + 1) * $total / $bands - 1}]
        set row [lsort -integer -index 1 [lrange $sorted $first $last]]
        set count [llength $row]
        for {set column 0} {$column < $columns} {incr column} {
            lappend groups [lrange $row [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        }
    }
    return $groups
}

# Connects one chain from scan_in[index] through the flops to scan_out[index].
proc connect_chain {block flops index} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
}

# Stitches the chains by placement. Flops on clk go into chains 0 to clk_chains-1
# by bands and halves of the die, flops on pclk into the last chain.
proc scan_stitch {block clk_chains} {
    set by_clock [scan_flops_by_clock $block]
    if {[lsort [dict keys $by_clock]] ne {apb_pclk clk}} {
        error "scan flops on clocks [dict keys $by_clock], expected clk and apb_pclk"
    }
    set clock_of {}
    dict for {clock flops} $by_clock {
        foreach flop $flops {
            dict set clock_of [lindex $flop 0] $clock
        }
    }
    set chains [partition [dict get $by_clock clk] [expr {$clk_chains / 2}] 2]
    lappend chains [dict get $by_clock apb_pclk]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
    set lengths {}
    foreach chain $chains {
        set order [lmap flop [serpentine $chain [expr {5 * $dbu}]] { lindex $flop 0 }]
        # Never end on a synchronizer's first stage: move the last other flop to the end.
        for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
            if {![is_first_stage [lindex $order $position] $clock_of]} break
        }
        if {$position < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        connect_chain $block $order $index
        lappend lengths [llength $order]
        incr index
    }
    return $lengths
}
