#!/usr/bin/env tclsh
# Worst static drop of each rail from sign-off's voltage files, against 3% of the supply.
# usage: ir_per_rail.tcl IR_FOLDER SUPPLY_VOLTS [LIMIT_PCT]

if {[llength $argv] < 2} {
    puts "usage: ir_per_rail.tcl IR_FOLDER SUPPLY_VOLTS \[LIMIT_PCT\]"
    exit 2
}
lassign $argv folder supply limit
if {$limit eq ""} {
    set limit 3.0
}

proc worst_drop {file nominal} {
    set handle [open $file]
    set header [split [string trim [gets $handle]] ,]
    set column -1
    foreach name $header index [lsearch -all $header *] {
        if {[string match -nocase *volt* $name]} {
            set column $index
        }
    }
    if {$column < 0} {
        error "$file: no voltage column in the header '$header'"
    }
    set worst 0.0
    set where ""
    set count 0
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set value [lindex $fields $column]
        if {![string is double -strict $value]} {
            error "$file: unreadable line '$line'"
        }
        set drop [expr {abs($nominal - $value)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
        incr count
    }
    close $handle
    if {$count == 0} {
        error "$file: no voltages"
    }
    return [list $worst $where $count]
}

set misses 0
foreach {rail nominal} [list VDD $supply VSS 0.0] {
    set file [file join $folder $rail.voltage.csv]
    if {![file exists $file]} {
        puts "MISS $rail: no file $file"
        incr misses
        continue
    }
    if {[catch {worst_drop $file $nominal} result]} {
        puts "MISS $rail: $result"
        incr misses
        continue
    }
    lassign $result drop where count
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr misses
    }
    puts [format "%s %s: worst drop %.2f mV (%.2f%% of %.2f V, limit %.1f%%) at %s, %d points" \
        $verdict $rail [expr {1000 * $drop}] $percent $supply $limit $where $count]
}
exit [expr {$misses > 0}]
