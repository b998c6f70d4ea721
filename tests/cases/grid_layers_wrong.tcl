# Flow settings that put the grid on M7 and M8, which check_floorplan must refuse
source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
set strap_layers {M7 M8}
