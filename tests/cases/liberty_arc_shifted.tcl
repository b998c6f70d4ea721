# Liberty copy with the setup arc of one input port moved, which liberty_check must refuse
# usage: tclsh tests/cases/liberty_arc_shifted.tcl LIBERTY COPY PORT SHIFT_PS

lassign $argv liberty copy port shift

set handle [open $liberty]
set lines [split [read $handle] \n]
close $handle

# first rise_constraint value of the port's setup_rising group
set state search
set changed 0
set copied {}
foreach line $lines {
    switch -- $state {
        search {
            if {[string trim $line] eq "pin(\"$port\") \{"} { set state pin }
        }
        pin {
            if {[string match "*timing_type : setup_rising;*" $line]} { set state setup }
            if {[string match "*pin(*" $line]} { set state done }
        }
        setup {
            if {[regexp {^(\s*values\(")([-\d.]+)("\);)$} $line -> head value tail]} {
                set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
                set changed 1
                set state done
            }
        }
    }
    lappend copied $line
}
if {!$changed} {
    puts stderr "liberty_arc_shifted: no setup arc of $port in $liberty"
    exit 1
}
set handle [open $copy w]
puts -nonewline $handle [join $copied \n]
close $handle
puts "liberty_arc_shifted: setup rise of $port moved by $shift ps"
