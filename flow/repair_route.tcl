# Detailed route of the nets at the route stage's markers, in a session of its own
source $::env(FLOW_DIR)/common.tcl

read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]
file delete $build/9_repair_retry

foreach name $::env(REPAIR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail markers "no net $name from $build/8_route.drc.rpt"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    puts "final: routing [$net getName] again"
    odb::dbWire_destroy [$net getWire]
  }
}

# On DRT-1231 the pin's net loses its wires too, and the final stage starts
# another session (9_repair_retry marks it), as the top's ECO does
set_thread_count $::env(THREADS)
if {[catch {detailed_route -output_drc $build/9_final.drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  set log [open $build/9_final.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set iterm [$block findITerm [lindex $pins end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "final: no routed net for the pin of DRT-1231, [lindex $pins end]"
  }
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  write_db $build/9_repair.odb
  puts "final: route stopped on [lindex $pins end], whose net [$net getName] is routed again"
  close [open $build/9_repair_retry w]
  exit 1
}
write_db $build/9_repair.odb
