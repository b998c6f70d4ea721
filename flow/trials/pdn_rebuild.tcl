# Trial: the power grid of flow/msc_slice/pdn.tcl laid again on a placed
# database, for a static IR estimate and a global route of a new grid without
# rerunning the floorplan and placement. Not a flow stage; run by hand, e.g.
#   IN_ODB=build/msc_slice/3_place.odb OUT_ODB=build/trials/grid/3_place.odb \
#       openroad -exit -no_init flow/trials/pdn_rebuild.tcl
#   BLOCK_BUILD=build/trials/grid openroad -exit -no_init flow/msc_slice/ir.tcl
# PDN_SCRIPT names another grid script to lay in place of the flow's.
source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source $root/flow/lib/kit.tcl
source $root/flow/lib/session.tcl
source $root/flow/lib/pins.tcl
source $root/flow/lib/power.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set row_height 0.270

# old grid and its supply pins off
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set pdn_script [expr {[info exists ::env(PDN_SCRIPT)] ? $::env(PDN_SCRIPT) : "$root/flow/msc_slice/pdn.tcl"}]
source $pdn_script
file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
