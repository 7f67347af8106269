# Final database from the DEF with the threshold swaps, with its report and picture
source $::env(FLOW_DIR)/common.tcl

read_physical
read_def $build/9_final.def
write_db $build/9_final.odb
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
