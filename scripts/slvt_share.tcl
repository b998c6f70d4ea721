# SLVT share of the placed logic cells against the specification's cap of 28%

source [file join [file dirname [info script]] .. flow msc_slice setup.tcl]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
if {![file exists $odb]} {
    puts "MISS slvt_share: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

# The bad case swaps every cell that has an SLVT twin to it, in memory only.
if {[info exists ::env(SLVT_SWAP_ALL)]} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "INFO slvt_share: $swapped cells swapped to SLVT"
}

# Taps, fill and macros are left out of the count, as in the flow's stage reports.
set counts {L 0 SL 0 R 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "MISS slvt_share: no logic cells in $odb"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $cells}]
set line [format "slvt_share: %d of %d logic cells are SLVT (%.2f%%), cap %.0f%%" \
    [dict get $counts SL] $cells [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
if {$share > $slvt_share_limit} {
    puts "MISS $line"
    exit 1
}
puts "PASS $line"
