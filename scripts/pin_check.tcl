# LEF pins, netlist ports and the integration notes' pin order held to one another
# usage: tclsh scripts/pin_check.tcl LEF NETLIST NOTES

lassign $argv lef_file netlist_file notes_file
set design msc_slice
set position_tolerance 0.006
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

# LEF signal pins as name -> {direction edge position layer}
proc read_lef {file} {
    global design
    set pins {}
    set supplies {}
    set width ""
    set inside 0
    set pin ""
    foreach line [split [read_file $file] \n] {
        set line [string trim $line]
        if {$line eq "MACRO $design"} { set inside 1; continue }
        if {!$inside} continue
        if {$line eq "END $design"} break
        if {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height]} continue
        if {[regexp {^PIN (\S+)$} $line -> pin]} {
            set direction ""
            set use ""
            set layer ""
            set boxes {}
            continue
        }
        if {$pin eq ""} continue
        regexp {^DIRECTION (\w+) ;$} $line -> direction
        regexp {^USE (\w+) ;$} $line -> use
        regexp {^LAYER (\w+) ;$} $line -> layer
        if {[regexp {^RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+) ;$} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $layer $x0 $y0 $x1 $y1]
        }
        if {$line ne "END $pin"} continue
        if {$use in {POWER GROUND}} {
            lappend supplies $pin
            set pin ""
            continue
        }
        if {$width eq ""} { error "$file: PIN $pin before the SIZE of $design" }
        if {[llength $boxes] != 1} { error "$file: pin $pin has [llength $boxes] shapes, one expected" }
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        if {$y1 == $height} {
            set edge north
        } elseif {$y0 == 0} {
            set edge south
        } elseif {$x1 == $width} {
            set edge east
        } elseif {$x0 == 0} {
            set edge west
        } else {
            error "$file: pin $pin is on no edge of the outline"
        }
        set along [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
        dict set pins $pin [list [string tolower $direction] $edge $along $layer]
        set pin ""
    }
    if {![dict size $pins]} { error "$file has no signal pins of $design" }
    return [list $pins $supplies]
}

# netlist ports of the design as bit name -> direction
proc read_netlist {file} {
    global design
    set handle [open $file]
    set header ""
    set ports {}
    set state before
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$state eq "before"} {
            if {[string match "module $design (*" $line]} {
                set state header
                set line [string range $line [string length "module $design ("] end]
            } else {
                continue
            }
        }
        if {$state eq "header"} {
            append header $line
            if {[string match "*);" $line]} { set state ports }
            continue
        }
        if {[regexp {^(input|output|inout) +(\w+);$} $line -> direction name]} {
            dict set ports $name $direction
        } elseif {[regexp {^(input|output|inout) +\[(\d+):(\d+)\] +(\w+);$} $line -> direction high low name]} {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        } elseif {$line ne ""} {
            break
        }
    }
    close $handle
    if {$state ne "ports" || ![dict size $ports]} {
        error "$file has no module $design with ports"
    }
    set listed [lmap name [split [string range $header 0 end-2] ,] { string trim $name }]
    foreach name $listed {
        if {![dict exists $ports $name] && ![llength [dict keys $ports "$name\\\[*"]]} {
            error "$file: port $name is listed but not declared"
        }
    }
    return $ports
}

# bit list of a range such as [0:63] or [12,14:20], in the order written
proc expand_range {bus range} {
    set names {}
    foreach part [split $range ,] {
        if {[regexp {^(\d+):(\d+)$} $part -> first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } elseif {[regexp {^\d+$} $part]} {
            lappend names "$bus\[$part\]"
        } else {
            error "bit range '$range' of $bus"
        }
    }
    return $names
}

# One table row's signals in placed order. Two buses marked interleaved alternate
# pin by pin from the first one; any other mix of buses has no single order.
proc expand_row {text} {
    set interleaved [regsub {, interleaved$} $text {} text]
    set parts {}
    foreach part [regexp -all -inline {``[^`]+``} $text] {
        set part [string trim $part `]
        if {[regexp {^(\w+)\[([\d,:]+)\]$} $part -> bus range]} {
            lappend parts [expand_range $bus $range]
        } elseif {[regexp {^\w+$} $part]} {
            lappend parts [list $part]
        } else {
            error "signal '$part'"
        }
    }
    if {[join [lmap part [regexp -all -inline {``[^`]+``} $text] { set part }] " and "] ne $text} {
        error "signals '$text'"
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    if {!$interleaved || [llength $parts] != 2} {
        error "signals '$text' give no single order"
    }
    lassign $parts first second
    if {[llength $first] - [llength $second] ni {0 1}} {
        error "interleaved signals '$text' of unequal length"
    }
    set names {}
    for {set i 0} {$i < [llength $first]} {incr i} {
        lappend names [lindex $first $i]
        if {$i < [llength $second]} { lappend names [lindex $second $i] }
    }
    return $names
}

# generated tables of the notes as edge -> list of {count names from to layers}
proc read_notes {file} {
    set tables {}
    set inside 0
    set edge ""
    set lines [split [read_file $file] \n]
    set line_number 0
    foreach line $lines {
        incr line_number
        if {[string match ".. Generated by scripts/pin_order.tcl*" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue

        # The generated block ends at the next heading.
        if {[regexp {^[-~=^]{3,}$} [lindex $lines $line_number]]} break
        if {[regexp {^\.\. csv-table:: (\w+) edge, [a-z ]+ \(([\d,]+) pins\)$} $line -> name total]} {
            set edge [string tolower $name]
            dict set tables $edge {}
            dict set totals $edge [string map {, ""} $total]
            continue
        }
        if {[regexp {^   :(header|widths):} $line] || [string trim $line] eq ""} continue
        if {$edge ne "" && [regexp {^   (\d+), "(.*)", ([\d.]+), ([\d.]+), "([^"]*)"$} $line -> count text from to layers]} {
            if {[catch {expand_row $text} names]} {
                error "$file:$line_number: $names"
            }
            if {[llength $names] != $count} {
                error "$file:$line_number: $count pins stated, [llength $names] named"
            }
            dict lappend tables $edge [list $count $names $from $to [split [string map {" " ""} $layers] ,]]
            continue
        }
        error "$file:$line_number: unexpected line in the generated pin order: $line"
    }
    if {!$inside || ![dict size $tables]} {
        error "$file has no pin order generated by scripts/pin_order.tcl"
    }
    dict for {edge rows} $tables {
        set count [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 0 }]]
        if {$count != [dict get $totals $edge]} {
            error "$file: $edge edge table states [dict get $totals $edge] pins, its rows hold $count"
        }
    }
    return $tables
}

proc run_check {} {
    global lef_file netlist_file notes_file position_tolerance misses
    foreach file [list $lef_file $netlist_file $notes_file] {
        if {![file readable $file]} { error "cannot read $file" }
    }
    lassign [read_lef $lef_file] pins supplies
    set ports [read_netlist $netlist_file]
    set tables [read_notes $notes_file]
    puts "pins: [dict size $pins] signal pins and supplies [lsort $supplies] in the LEF, [dict size $ports] port bits in the netlist"

    # supplies
    if {[lsort $supplies] ne {VDD VSS}} {
        miss "supplies: the LEF has [lsort $supplies], VDD and VSS expected"
    }

    # netlist ports against LEF pins, as sets with their directions
    set only_netlist 0
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            if {[incr only_netlist] <= 10} { miss "netlist port $name has no LEF pin" }
            continue
        }
        if {[lindex [dict get $pins $name] 0] ne $direction} {
            miss "$name is $direction in the netlist and [lindex [dict get $pins $name] 0] in the LEF"
        }
    }
    set only_lef 0
    dict for {name pin} $pins {
        if {![dict exists $ports $name] && [incr only_lef] <= 10} { miss "LEF pin $name has no netlist port" }
    }
    if {$only_netlist || $only_lef} {
        miss "sets: $only_netlist netlist ports without a LEF pin, $only_lef LEF pins without a port"
    } else {
        puts "PASS sets: [dict size $pins] LEF pins and netlist port bits, the same names and directions"
    }

    # each edge in the LEF's placed order against the notes
    foreach edge {north south east west} {
        set placed {}
        dict for {name pin} $pins {
            lassign $pin direction pin_edge along layer
            if {$pin_edge eq $edge} { lappend placed [list $along $name $layer] }
        }
        set placed [lsort -real -index 0 [lsort -index 1 $placed]]
        if {![dict exists $tables $edge]} {
            if {[llength $placed]} { miss "$edge: [llength $placed] LEF pins, no table in the notes" }
            continue
        }
        set edge_misses $misses
        set next 0
        set row_number 0
        foreach row [dict get $tables $edge] {
            incr row_number
            lassign $row count names from to layers
            set run [lrange $placed $next [expr {$next + $count - 1}]]
            incr next $count
            set placed_names [lmap entry $run { lindex $entry 1 }]
            if {$placed_names ne $names} {
                for {set i 0} {$i < $count && [lindex $placed_names $i] eq [lindex $names $i]} {incr i} {}
                miss "$edge row $row_number: pin [expr {$next - $count + $i + 1}] is [lindex $placed_names $i] in the LEF and [lindex $names $i] in the notes"
                continue
            }
            set first [lindex $run 0 0]
            set last [lindex $run end 0]
            if {abs($first - $from) > $position_tolerance || abs($last - $to) > $position_tolerance} {
                miss [format "%s row %d: %s to %s um in the notes, %.3f to %.3f um in the LEF" $edge $row_number $from $to $first $last]
            }
            set run_layers [lsort -unique [lmap entry $run { lindex $entry 2 }]]
            if {$run_layers ne [lsort $layers]} {
                miss "$edge row $row_number: layers $layers in the notes, $run_layers in the LEF"
            }
        }
        if {$next != [llength $placed]} {
            miss "$edge: [llength $placed] LEF pins, $next in the notes"
        } elseif {$misses == $edge_misses} {
            puts "PASS $edge: [llength $placed] pins in the notes' order and positions"
        }
    }

    if {$misses} {
        puts "pin_check: $misses misses"
        return 1
    }
    puts "pin_check: LEF, netlist and notes agree"
    return 0
}

if {[llength $argv] != 3} {
    puts "pin_check: usage: tclsh scripts/pin_check.tcl LEF NETLIST NOTES"
    exit 2
}
if {[catch run_check status]} {
    puts "pin_check: failed to run: $status"
    exit 2
}
exit $status
