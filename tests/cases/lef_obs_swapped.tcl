# LEF copy in which two layers trade their obstruction rectangles, which
# keepout_check must refuse when one is a keep-out layer and the other is not
# usage: tclsh tests/cases/lef_obs_swapped.tcl LEF COPY [LAYER LAYER]

lassign $argv lef copy first second
if {$first eq ""} { set first M3 }
if {$second eq ""} { set second M6 }

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle

# rectangles of each layer in the OBS section
set rectangles {}
set state before
set layer ""
foreach line $lines {
    if {$line eq "  OBS"} { set state obs; continue }
    if {$state ne "obs"} continue
    if {$line eq "  END"} break
    regexp {^    LAYER (\S+) ;$} $line -> layer
    if {[regexp {^ +RECT } $line]} { dict lappend rectangles $layer $line }
}
foreach name [list $first $second] {
    if {![dict exists $rectangles $name]} {
        puts stderr "lef_obs_swapped: no obstruction on $name in $lef"
        exit 1
    }
}

set copied {}
set state before
foreach line $lines {
    if {$line eq "  OBS"} { set state obs }
    if {$state eq "obs" && $line eq "  END"} { set state after }
    if {$state eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        lappend copied $line
        set source $layer
        if {$layer eq $first} {
            set source $second
        } elseif {$layer eq $second} {
            set source $first
        }
        if {[dict exists $rectangles $source]} { lappend copied {*}[dict get $rectangles $source] }
        continue
    }
    if {$state eq "obs" && [regexp {^ +RECT } $line]} continue
    lappend copied $line
}
set handle [open $copy w]
puts -nonewline $handle [join $copied \n]
close $handle
