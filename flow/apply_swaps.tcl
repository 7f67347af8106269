# Threshold swaps of the final stage applied to its database, in a session of
# its own, since extraction in the final stage's session drops the router's patches
source $::env(FLOW_DIR)/common.tcl

read_db $build/9_final.odb
set block [ord::get_db_block]
set file [open $build/9_final.swaps]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    flow_fail final "swap of $name to $master_name: no such instance or cell"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "final: $count threshold swaps applied"
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
