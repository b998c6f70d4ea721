# Net names that equal an instance name. The hold stage's port clock trees
# (flow/lib/clock_ports.tcl) give each new buffer and its output net the same
# name, port_clock_leaf_N and port_clock_root_N. A netlist with a wire and a cell
# of one name does not read back (yosys: "Cannot add cell ... because a signal
# with the same name was already created"), and in a SPEF a node such as
# port_clock_leaf_144:25 is taken for a pin of the instance: route_09's sign-off
# found 166 nets without parasitics that way. The final stage renames each such
# net to NAME_net before it writes the netlist, the DEF and the SPEF.

proc nets_named_as_instances {block} {
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] 1
    }
    set nets {}
    foreach net [$block getNets] {
        if {[dict exists $instances [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc rename_nets_named_as_instances {block} {
    set renamed 0
    foreach net [nets_named_as_instances $block] {
        set name [$net getName]
        set new_name "${name}_net"
        if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            error "names: cannot rename net $name, $new_name is taken"
        }
        $net rename $new_name
        incr renamed
    }
    set left [llength [nets_named_as_instances $block]]
    if {$left > 0} {
        error "names: $left nets still have an instance's name"
    }
    return $renamed
}
