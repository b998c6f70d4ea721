# Trial: counts the nets of a database (env NAMES_ODB) that carry an instance's name,
# renames them as the final stage does, and shows that a rename onto a name in use
# stops with an error. On route_09's final database: 166 nets, all renamed, and
# the bad case stops.
source [file join [file dirname [info script]] .. lib names.tcl]
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set before [nets_named_as_instances $block]
puts "names_test: [llength $before] nets named as instances, e.g. [lrange [lmap n $before {$n getName}] 0 3]"
puts "names_test: renamed [rename_nets_named_as_instances $block]"
puts "names_test: left [llength [nets_named_as_instances $block]]"
# a bad case: a net whose new name is taken must stop the stage
set inst [lindex [$block getInsts] 0]
set net [odb::dbNet_create $block "[$inst getName]"]
odb::dbNet_create $block "[$inst getName]_net"
if {[catch {rename_nets_named_as_instances $block} message]} { puts "names_test: bad case stops: $message" } else { puts "names_test: bad case passed" }
