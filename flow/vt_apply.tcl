# Threshold swaps made on the final database, with its report and picture
source $::env(FLOW_DIR)/common.tcl

read_db $build/9_final.odb

# swaps
set block [ord::get_db_block]
set file [open $build/9_final.swaps]
set applied 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    flow_fail final "threshold swap of $name to $master_name in $build/9_final.swaps"
  }
  incr applied
}
close $file
puts "final: $applied threshold swaps made"

check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_final.spef
}
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage 9_final

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/9_final.png
