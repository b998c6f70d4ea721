# Trial: split long clock leaf nets on the clock-tree database and report the
# stage figures before and after. Not a flow stage; run by hand, for example
#   IN_ODB=build/msc_slice/4_1_cts.odb OUT_ODB=build/trials/4_1_split.odb \
#       openroad -exit -no_init -threads 1 flow/trials/leaf_split.tcl
# then make clock_report ODB=build/trials/4_1_split.odb CLOCK_CORNERS="TT SS".
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/clock_leaf.tcl

set limit_um [expr {[info exists ::env(LIMIT_UM)] ? $::env(LIMIT_UM) : 40.0}]
read_views_two_corners
read_db $::env(IN_ODB)
set_cell_use
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/flow/msc_slice/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage before
lassign [split_long_leaf_nets $block BUFx8_ASAP7_75t_L $limit_um] nets buffers
puts "leaf_split: $nets nets, $buffers buffers"
global_connect
detailed_placement
estimate_parasitics -placement
report_stage after
file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
