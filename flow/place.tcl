# Detailed placement with design and timing repair at SS
source $::env(FLOW_DIR)/common.tcl

read_db $build/4_gpl.odb
read_libraries {ss ff}
read_constraints
set_layers
set_cell_policy
estimate_parasitics -placement

# LVT for slew, capacitance and fanout repair. SLVT is opened for timing repair only.
set_dont_use $::env(SLVT_CELLS)
repair_design
detailed_placement
estimate_parasitics -placement

unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)

detailed_placement
optimize_mirroring_apart 5_place
check_placement -verbose
global_connect
estimate_parasitics -placement

check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
report_stage 5_place
write_db $build/5_place.odb
