# Abstract LEF with the obstructions on the keep-out layers split round the
# monitor keep-out; every other line is copied as written.
# usage: tclsh scripts/lef_keepout.tcl ABSTRACT_LEF LEF

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/msc_slice/setup.tcl
source $root/flow/lib/keepout.tcl

proc fail {text} {
    puts stderr "lef_keepout: $text"
    exit 1
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# LEF numbers as write_abstract_lef prints them, without trailing zeros
proc to_microns {value} {
    global dbu
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [string trimright [string trimright $text 0] .]
}

if {[llength $argv] != 2} { fail "usage: tclsh scripts/lef_keepout.tcl ABSTRACT_LEF LEF" }
lassign $argv abstract output
if {[catch {open $abstract} handle]} { fail $handle }
set lines [split [read $handle] \n]
close $handle

# outline and units
set dbu ""
set width ""
set inside 0
foreach line $lines {
    regexp {^ *DATABASE MICRONS (\d+) ;$} $line -> dbu
    if {$line eq "MACRO $design"} { set inside 1 }
    if {$inside && [regexp {^  SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height]} break
}
if {$dbu eq "" || $width eq ""} { fail "$abstract has no DATABASE MICRONS or no SIZE of $design" }
set keepout [keepout_box $width $height $dbu]

# OBS section, split layer by layer
set copied {}
set state before
set layer ""
set split_layers {}
set split_count 0
foreach line $lines {
    switch $state {
        before {
            if {$line eq "  OBS"} { set state obs }
            lappend copied $line
            continue
        }
        after {
            lappend copied $line
            continue
        }
    }
    if {$line eq "  END"} {
        set state after
        lappend copied $line
        continue
    }
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        lappend copied $line
        continue
    }
    if {![regexp {^( +RECT +)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} $line -> lead x0 y0 x1 y1] || $layer eq ""} {
        fail "$abstract: unexpected line in the OBS section: $line"
    }
    if {$layer ni $keepout_layers} {
        lappend copied $line
        continue
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] { to_dbu $value }]
    set pieces [box_minus_keepout $box $keepout]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} { incr split_count }
    dict set split_layers $layer 1
    foreach piece $pieces {
        lappend copied "$lead[join [lmap value $piece { to_microns $value }] { }] ;"
    }
}
if {$state ne "after"} { fail "$abstract has no complete OBS section" }
foreach layer $keepout_layers {
    if {![dict exists $split_layers $layer]} { fail "$abstract has no obstruction on $layer" }
}

set handle [open $output w]
puts -nonewline $handle [join $copied \n]
close $handle
puts "lef_keepout: $split_count obstructions on $keepout_layers split round the keep-out\
    [join [lmap value $keepout { to_microns $value }] { }] um"
