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
