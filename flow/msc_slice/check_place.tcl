# Stage checks on the placed database: an illegal macro or a supply pin off its
# net ends the session with an error. Names that match nothing and unconstrained
# endpoints are judged by signoff's early run on the same database.
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb
set block [ord::get_db_block]
set failures 0

proc failure {text} {
    global failures
    puts "check_place: $text"
    incr failures
}

# macros: placed and fixed, inside the core, clear of each other
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
if {[llength $macros] != 19} {
    failure "[llength $macros] macros, 19 expected"
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        failure "[$macro getName] is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failure "[$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            failure "[$macro getName] overlaps [$other getName]"
        }
    }
}

# supplies: every power and ground pin on a supply net of its kind
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$loose < 5} {
                puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr loose
        }
    }
}
if {$loose > 0} {
    failure "$loose supply pins off their nets"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

if {$failures > 0} {
    error "check_place: $failures failures"
}
puts "check_place: macros and supplies pass"
