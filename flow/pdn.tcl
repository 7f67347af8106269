# Power grid
source $::env(FLOW_DIR)/common.tcl

read_db $build/2_floorplan.odb
read_libraries ss
read_constraints
set_layers

# Supply connections
# The rules stay in the database, so that a cell added by a later stage or
# an ECO is connected by global_connect
foreach rule [supply_rules] {
  lassign $rule net instances pins kind
  add_global_connection -net $net -inst_pattern $instances -pin_pattern $pins $kind
}
global_connect

source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen
global_connect

check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
report_stage 3_pdn
write_db $build/3_pdn.odb
