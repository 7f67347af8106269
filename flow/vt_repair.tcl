# Threshold swaps on the extracted layout, in a session of its own
source $::env(FLOW_DIR)/common.tcl

read_db $build/9_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_cell_policy
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_final.spef
}
set_propagated_clock [all_clocks]

# A swap outside an incremental global route crashed in the router's
# callbacks (r24). A twin has the same footprint and pins, so the detailed
# wires stay as they are.
set_layers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(FINAL_VT_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)
global_route -end_incremental
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

report_clock_skew -digits 1
report_stage 9_final

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/9_final.png
