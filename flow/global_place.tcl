# Global placement
source $::env(FLOW_DIR)/common.tcl

read_db $build/3_pdn.odb
read_libraries ss
read_constraints
set_layers
set_cell_policy

# Synthesis buffers go, so that timing-driven placement starts from the logic
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

global_placement {*}$::env(GPL_MODES) -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# A level's fences steer global placement only. They go now, so that legalization
# and the buffers of later stages are free to use every row.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

global_connect
estimate_parasitics -placement

check_constrained
check_macros
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
report_stage 4_gpl
write_db $build/4_gpl.odb
