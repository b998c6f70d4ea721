# Trial: the route stage's detailed router on another globally routed database,
# at a thread count of your own, to compare its progress lines (violations and
# time at each tenth of the die) with a flow run. Not a flow stage; run by hand,
# for example
#   IN_ODB=build/trials/grt_half/5_1_grt.odb GUIDE=build/route_03/5_1_grt.guide \
#       OUT_DIR=build/trials/grt_half THREADS=6 openroad -exit -no_init flow/trials/drt_trial.tcl
# and stop it once the lines of interest are in its log.
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl

read_db $::env(IN_ODB)
read_guides $::env(GUIDE)
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
detailed_route -verbose 1 -droute_end_iter 0 -output_drc $::env(OUT_DIR)/5_2_route.drc.rpt
write_db $::env(OUT_DIR)/5_2_route.odb
