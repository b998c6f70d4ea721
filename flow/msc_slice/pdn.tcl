# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M8 and M9 only. The M9 pitch comes from the static
# IR estimate at placement (6.4 um left the cells 0.4% of the supply worse), and
# leaves a whole VDD and a whole VSS strap over every macro wherever it stands.
# M9 stays under 1.805 um wide, where its vias would need two cuts.
# M8 carries the current sideways from the bumps. Its straps, 0.4 um wide, sit
# on every third rail of their own net, three rows from the other net's straps,
# which leaves room for the stacks of the two rails in between, so every rail
# still reaches an M9 strap.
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

# macro stacks, two cuts, from M9 to the macros' M4 supply stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -fixed_vias {VIA45 VIA56 VIA67 VIA78 VIA89} \
    -max_columns 2 -max_rows 1 -cut_pitch {0.114 0.114}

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
