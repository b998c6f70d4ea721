# Counts the hold buffers (instances named hold*) of a database and those whose
# chain of hold buffers ends at a scan input (SI). A measurement for the run
# records, not a check: ODB=build/msc_slice/4_cts.odb openroad -exit -no_init scripts/hold_buffer_ends.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set total 0; set si 0; set names {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![string match hold* $n]} continue
  incr total
  # follow the chain of hold buffers to the end pin
  set cur $inst; set found 0
  for {set k 0} {$k < 40} {incr k} {
    set y [$cur findITerm Y]; if {$y eq "NULL"} break; set net [$y getNet]
    if {$net eq "NULL"} break
    set next ""
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        set m [[$it getMTerm] getName]
        if {$m eq "SI"} { set found 1 }
        if {[string match hold* [[$it getInst] getName]]} { set next [$it getInst] }
      }
    }
    if {$found || $next eq ""} break
    set cur $next
  }
  if {$found} { incr si }
}
puts "hold_buffers $total ending_at_SI $si"
