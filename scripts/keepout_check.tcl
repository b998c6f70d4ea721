# The LEF's obstructions round the monitor keep-out: open on the keep-out layers,
# closed on the layers above it
# usage: tclsh scripts/keepout_check.tcl LEF

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/msc_slice/setup.tcl
source $root/flow/lib/keepout.tcl
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

# OBS rectangles as layer -> boxes in database units, with the outline and units
proc read_obstructions {file} {
    global design
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set dbu ""
    set width ""
    set state before
    set layer ""
    set obstructions {}
    foreach line $lines {
        set line [string trim $line]
        regexp {^DATABASE MICRONS (\d+) ;$} $line -> dbu
        if {$line eq "MACRO $design"} { set state macro }
        if {$state eq "macro"} {
            regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height
            if {$line eq "OBS"} { set state obs }
            continue
        }
        if {$state ne "obs"} continue
        if {$line eq "END"} {
            set state done
            break
        }
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
        if {$layer eq "" || ![regexp {^RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+) ;$} $line -> x0 y0 x1 y1]} {
            error "$file: unexpected line in the OBS section: $line"
        }
        dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
    if {$dbu eq "" || $width eq ""} { error "$file has no DATABASE MICRONS or no SIZE of $design" }
    if {$state ne "done"} { error "$file has no complete OBS section in $design" }
    return [list $dbu $width $height $obstructions]
}

# Whether the boxes cover every part of the region, a list of boxes, cell by cell
# on the grid of all their edges.
proc covers {boxes region} {
    set xs {}
    set ys {}
    foreach box [concat $boxes $region] {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach part $region {
        lassign $part px0 py0 px1 py1
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            if {$x < $px0 || $x > $px1} continue
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
                if {$y < $py0 || $y > $py1} continue
                set inside 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} { return 0 }
            }
        }
    }
    return 1
}

proc run_check {lef} {
    global keepout_layers signal_layers strap_layers misses
    lassign [read_obstructions $lef] dbu width height obstructions
    set keepout [keepout_box $width $height $dbu]
    set outline [list 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    set text [join [lmap value $keepout { format %.3f [expr {double($value) / $dbu}] }] { }]
    puts "keep-out $text um in an outline of $width x $height um"

    # keep-out layers: open over the keep-out, closed elsewhere
    foreach layer $keepout_layers {
        if {![dict exists $obstructions $layer]} {
            miss "$layer: no obstruction"
            continue
        }
        set boxes [dict get $obstructions $layer]
        set entering [lsearch -all -inline -not -exact [lmap box $boxes {
            expr {[box_minus_keepout $box $keepout] eq [list $box] ? "" : $box}
        }] ""]
        if {[llength $entering]} {
            set first [join [lmap value [lindex $entering 0] { format %.3f [expr {double($value) / $dbu}] }] { }]
            miss "$layer: [llength $entering] of [llength $boxes] obstruction rectangles reach into the keep-out, the first $first um"
        } elseif {![covers $boxes [box_minus_keepout $outline $keepout]]} {
            miss "$layer: the obstructions leave part of the outline outside the keep-out open"
        } else {
            puts "PASS $layer: open over the keep-out, obstructed over the rest of the outline"
        }
    }

    # layers above: closed over the keep-out
    foreach layer [lsort -unique [concat $signal_layers $strap_layers]] {
        if {$layer in $keepout_layers} continue
        if {![dict exists $obstructions $layer]} {
            miss "$layer: no obstruction"
        } elseif {![covers [dict get $obstructions $layer] [list $keepout]]} {
            miss "$layer: the obstructions do not cover the keep-out"
        } else {
            puts "PASS $layer: obstructed over the keep-out"
        }
    }

    if {$misses} {
        puts "keepout_check: $misses misses"
        return 1
    }
    puts "keepout_check: the LEF is open over the keep-out on $keepout_layers only"
    return 0
}

if {[llength $argv] != 1} {
    puts "keepout_check: usage: tclsh scripts/keepout_check.tcl LEF"
    exit 2
}
if {[catch {run_check [lindex $argv 0]} status]} {
    puts "keepout_check: failed to run: $status"
    exit 2
}
exit $status
