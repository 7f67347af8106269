# Power grid
source $::env(FLOW_DIR)/common.tcl

read_db $build/2_floorplan.odb
read_libraries ss
read_constraints
set_layers

source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen
global_connect

check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
report_stage 3_pdn
write_db $build/3_pdn.odb
