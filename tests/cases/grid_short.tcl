# A VSS box drawn over a VDD stack's M7 pad on the floorplan's grid must be found
# by the grid stage's short check.
source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
source $root/flow/lib/pins.tcl
source $root/flow/lib/power.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

if {[llength [supply_shorts $vss $vdd {M7}]]} {
    puts "grid_short: the floorplan's grid already has a short"
    exit 1
}
set target ""
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            set target $box
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    puts "grid_short: no VDD shape on M7"
    exit 1
}
odb::dbSBox_create [odb::dbSWire_create $vss ROUTED] [[ord::get_db_tech] findLayer M7] \
    [$target xMin] [$target yMin] [$target xMax] [$target yMax] STRIPE
array unset ::supply_index
set shorts [supply_shorts $vss $vdd {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
puts "grid_short: [llength $shorts] found, first [lindex $shorts 0]"
exit [expr {[llength $shorts] > 0 ? 0 : 1}]
