source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

# The detailed router starts only from a global route without overflow. The
# figure is the last overflow total in the global-route log.
set handle [open $build/5_1_grt.log]
set overflow ""
foreach line [split [read $handle] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $handle
if {$overflow eq ""} {
    error "no overflow total in the global-route log"
}
metric grt_overflow $overflow
if {$overflow > 0} {
    error "global route left an overflow of $overflow"
}

read_db $build/5_1_grt.odb
read_guides $build/5_1_grt.guide

# Rail stacks out of the pin corners (flow/lib/corner_stacks.tcl gives the
# reason): corners where both edges have signal pins within 15 um of the corner,
# 8 um deep from the east or west edge, which takes the three straps nearest the
# east edge, and 15 um from the north or south edge, which holds route_09's and
# route_11's violations (8.6 to 11.3 um below the north edge).
source $root/flow/lib/corner_stacks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_boxes [pin_corner_boxes $block [expr {15 * $dbu}] [expr {8 * $dbu}] [expr {15 * $dbu}]]
metric corner_boxes [llength $corner_boxes]
set stack_vias {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89}
metric vdd_corner_stacks_removed [remove_corner_stacks [$block findNet VDD] $corner_boxes $stack_vias M8]
metric vss_corner_stacks_removed [remove_corner_stacks [$block findNet VSS] $corner_boxes $stack_vias M8]
# Detailed routing is most of the flow's time and is the only stage that runs on
# fourteen threads, pinned so that it repeats exactly.
set_thread_count 14

# The router's iterations are bounded so that the stage keeps its time; what is
# left is reported in the violation file and by sign-off's routing check. The
# bound comes from ROUTE_END_ITERATION (the make file's default is 30). It counts
# from iteration 0 and includes its own number, so a bound of 0 runs iteration 0
# alone.
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 0}]
metric route_end_iteration $route_end_iteration
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $route_end_iteration \
    -output_drc $build/5_2_route.drc.rpt
metric route_violations [llength [lsearch -all -inline [split [exec cat $build/5_2_route.drc.rpt] \n] {violation type*}]]
write_db $build/5_2_route.odb
