# Flow settings with a wrong outline aspect, which check_floorplan must refuse
source [file join [file dirname [info script]] .. .. flow msc_slice setup.tcl]
set die_height_per_width 2.0
