# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M8 and M9 only. The M9 pitch comes from the static
# IR estimate at placement (6.4 um left the cells 0.4% of the supply worse), and
# leaves a whole VDD and a whole VSS strap over every macro wherever it stands.
# M9 stays under 1.805 um wide, where its vias would need two cuts.
# M8 carries the current sideways from the bumps, over the macros too. Its
# straps, 0.4 um wide, sit on every third rail of their own net, three rows from
# the other net's straps, which leaves room for the stacks of the two rails in
# between, so every rail still reaches an M9 strap.
set m9_pitch 4.8
set m8_pitch [expr {6 * $row_height}]
set m8_width 0.400
set first_row [lindex [$block getRows] 0]
set vss_at_core_edge [expr {[$first_row getOrient] eq "R0"}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with [expr {$vss_at_core_edge ? "GROUND" : "POWER"}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {3 * $row_height - $m8_width}] \
    -pitch $m8_pitch -offset [expr {2 * $row_height}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2.0 - $strap_width}] \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The rails have no strap layer next to them, so trimming would drop them as
# floating; they are joined by the stacks below.
pdngen -skip_trim

# pdngen's own stacks from M9 to the rails span the strap's full width on M6 to M8,
# and it places none with fixed single-cut vias, so the rail stacks are our own.
set stack_vias {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
lassign [add_rail_stacks $vdd $vss M9 M2 M8 M7 $stack_vias] added skipped
metric vdd_rail_stacks $added
metric vdd_rail_stacks_skipped $skipped
lassign [add_rail_stacks $vss $vdd M9 M2 M8 M7 $stack_vias] added skipped
metric vss_rail_stacks $added
metric vss_rail_stacks_skipped $skipped

# Rail stacks out of the pin corners: at corners where both edges have signal
# pins within 15 um, a box 8 um deep from the east or west edge, which takes the
# three straps nearest the east edge, and 15 um from the north or south edge.
set dbu [$block getDbUnitsPerMicron]
set corner_boxes [pin_corner_boxes $block [expr {15 * $dbu}] [expr {8 * $dbu}] [expr {15 * $dbu}]]
metric corner_boxes [llength $corner_boxes]
metric vdd_corner_stacks_removed [remove_corner_stacks $vdd $corner_boxes $stack_vias M8]
metric vss_corner_stacks_removed [remove_corner_stacks $vss $corner_boxes $stack_vias M8]

# Rail ends beside the macros, fed from one side only, get stacks to M8 of
# their own. The VDD and VSS stacks stand two M7 tracks apart.
set rail_end_reach [expr {round(2.4 * $dbu)}]
set rail_end_margin [expr {round(0.3 * $dbu)}]
# A stack is drawn only where it keeps the spacing to every shape of the other net.
set ::rail_ends_unfed 0
set ::rail_end_stacks_moved 0
foreach net [list $vdd $vss] other [list $vss $vdd] shift {0 2} {
    metric [string tolower [$net getName]]_rail_end_stacks [add_rail_end_stacks $net $other M2 M8 M7 \
        [lrange $stack_vias 0 end-1] $rail_end_reach $rail_end_margin $shift]
}
metric rail_ends_unfed $::rail_ends_unfed
metric rail_end_stacks_moved $::rail_end_stacks_moved

# Macro feed. The M8 and M9 straps run over the macros as over the cells, and
# single-cut stacks join each of a macro's M4 supply stripes to the nearest M8
# strap of its net at points spread along the stripe, from end to end. The VDD
# and VSS stacks stand two M7 tracks apart.
set macro_stack_points 5
set macro_stack_margin [expr {round(0.3 * $dbu)}]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach net [list $vdd $vss] other [list $vss $vdd] shift {0 2} {
        incr added [add_macro_stacks $inst $net $other M4 M8 M7 {VIA45 VIA56 VIA67 VIA78} \
            $macro_stack_points $macro_stack_margin $shift]
    }
}
metric macro_stacks $added

# A short between the supplies stops the flow here rather than at sign-off.
array unset ::supply_index
set shorts [supply_shorts $vss $vdd {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
metric supply_shorts [llength $shorts]
if {[llength $shorts]} {
    error "VDD and VSS touch at [llength $shorts] places, first [lrange $shorts 0 4]"
}
