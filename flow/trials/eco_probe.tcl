# Trial: runs the ECO stage (flow/msc_slice/eco.tcl) up to its detailed route,
# writes the edited database there and describes the pins that the router
# reported without an access point (DRT-1231). Env: BLOCK_BUILD (a copy of the
# route stage's database and violation report), ECO_EDITS=1 (without it the
# stage makes no edits and reaches no route), PROBE_PINS (instance/pin names
# as the database spells them, with their backslashes, separated by spaces).
rename detailed_route eco_probe_real_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    write_db $::build/5_3_eco.before_route.odb
    foreach pin [split [string trim $::env(PROBE_PINS)] " "] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { puts "probe: $pin not found"; continue }
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set box [$inst getBBox]
        puts "probe: $pin [[$inst getMaster] getName] at [$inst getLocation] [$inst getPlacementStatus] net [$net getName] wire [expr {[$net getWire] eq "NULL" ? "none" : "kept"}]"
        foreach other [$net getITerms] {
            set oi [$other getInst]
            puts "probe:   net pin [$oi getName]/[[$other getMTerm] getName] [[$oi getMaster] getName] at [$oi getLocation]"
        }
        foreach near [$block getInsts] {
            set b [$near getBBox]
            if {[$b xMax] < [$box xMin] - 1000 || [$b xMin] > [$box xMax] + 1000 || [$b yMax] < [$box yMin] - 300 || [$b yMin] > [$box yMax] + 300} continue
            puts "probe:   near [$near getName] [[$near getMaster] getName] at [$near getLocation] [$near getPlacementStatus]"
        }
    }
    error "eco_probe: stopped before the detailed route"
}
source [file join [file dirname [info script]] .. msc_slice eco.tcl]
