# Flow settings that route signals up to M8, a grid layer, which check_floorplan must refuse
source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
set signal_routing_layers M2-M8
