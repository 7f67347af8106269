# Fill, final database, extraction and the routed picture
source $::env(FLOW_DIR)/common.tcl

read_db $build/8_route.odb
read_libraries {ss ff}

# Fill cells only, since decaps added after routing can break spacing to wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)

# Extraction drops the router's patches, so the database and DEF are written first
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

set ::clock_tree_built 1
read_constraints
set_layers

# One set of extraction rules in this kit, read back into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_final.spef
}
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage 9_final

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/9_final.png
