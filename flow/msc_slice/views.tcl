source [file join [file dirname [info script]] setup.tcl]

set odb $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
read_db $odb
set block [ord::get_db_block]
set_thread_count $threads

# abstract
# Every layer that the block uses is obstructed over the whole outline, so the
# parent connects at the pins and routes nothing across the block.
# scripts/lef_keepout.tcl then opens the monitor keep-out on its layers, where
# write_abstract_lef has no option to leave a hole.
write_abstract_lef -bloat_occupied_layers $views/${design}_abstract.lef

# The keep-out is opened where the settings place it, so the database's routing
# blockage has to be that same box on every keep-out layer.
source $root/flow/lib/keepout.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [keepout_box [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $dbu]
foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
            set found 1
        }
    }
    if {!$found} { error "no routing blockage on $layer at the settings' keep-out $keepout" }
}
puts "keep-out $keepout matches the routing blockages on $keepout_layers"

# netlists
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical_only [$master getName] 1
    }
}
puts "physical-only masters: [dict keys $physical_only]"
write_verilog -remove_cells [dict keys $physical_only] $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/${design}_SS.spef

# The kit ships one set of extraction rules, with one model, and sign-off uses it at
# every corner. The typical and fast views therefore carry the same parasitics.
file copy -force $views/${design}_SS.spef $views/${design}_TT.spef
file copy -force $views/${design}_SS.spef $views/${design}_FF.spef
