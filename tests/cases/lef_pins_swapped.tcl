# LEF copy in which two pins trade places, which pin_check must refuse
# usage: tclsh tests/cases/lef_pins_swapped.tcl LEF COPY [PIN PIN]

lassign $argv lef copy first second
if {$first eq ""} { set first {mem_req_data[100]} }
if {$second eq ""} { set second {mem_req_data[101]} }

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle

# shape line of each pin
set shapes {}
set counts {}
set pin ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {$pin in [list $first $second] && [regexp {^ +RECT } $line]} {
        dict set shapes $pin $line
        dict incr counts $pin
    }
}
foreach name [list $first $second] {
    if {![dict exists $counts $name] || [dict get $counts $name] != 1} {
        puts stderr "lef_pins_swapped: $name has no single shape in $lef"
        exit 1
    }
}

set pin ""
set copied {}
set handle [open $copy w]
foreach line $lines {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$pin eq $first && [regexp {^ +RECT } $line]} {
        set line [dict get $shapes $second]
    } elseif {$pin eq $second && [regexp {^ +RECT } $line]} {
        set line [dict get $shapes $first]
    }
    lappend copied $line
}
puts -nonewline $handle [join $copied \n]
close $handle
