# Threshold swaps made on a routed stage's database (VT_STAGE, as chosen by
# flow/vt_repair.tcl), with the stage's report and picture
source $::env(FLOW_DIR)/common.tcl

set stage $::env(VT_STAGE)
read_db $build/$stage.odb

# swaps
set block [ord::get_db_block]
set file [open $build/$stage.swaps]
set applied 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    flow_fail threshold_swaps "threshold swap of $name to $master_name in $build/$stage.swaps"
  }
  incr applied
}
close $file
puts "$stage: $applied threshold swaps made"

check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v

read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $build/$stage.spef
}
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage $stage
# Slew and capacitance misses on the extracted layout, for the run record
# (sign-off's electrical check judges them)
report_check_types -max_slew -max_capacitance -violators -digits 1

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
