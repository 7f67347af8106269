# Top global and detailed routing, without setup repair after global route
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/amphibole_trig/columns.tcl
source $::env(FLOW_DIR)/amphibole_trig/channels.tcl

read_db $build/7_cts.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
set_propagated_clock [all_clocks]
protect_tile_outputs

# The tree's root nets carry the builder's double-spacing rule, and with it
# an incremental global route stopped on a clock net with GRT-0183 (heap
# underflow, run r6), so the clock nets are routed without it
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route
# The router stops here on any overflow (GRT-0116), with the congested
# gcells in the report file.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
reserve_channel_layers
global_route -congestion_iterations 100 -congestion_report_file $build/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt

# The column clocks keep the tap of the tree stage. Tapped again here on
# global-route parasitics, they came out 108.5 ps early at sign-off (run r11),
# and a tap that moves is a netlist edit that the incremental router and the
# parasitics do not follow (EST-0104, run r15).

# Repair on global-route parasitics
# Long nets along the strip (the register read-back, for one) read 100 to
# 160 ps slower on routed layers than placement estimated, so slew, setup and
# hold are repaired again, with the changed nets rerouted incrementally.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
move_tile_output_buffers
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_route.congestion_repair.rpt
estimate_parasitics -global_routing

# A second round repairs the hold that the first one's legalization undid.
# Setup repair is left out as in the clock-tree stage (run r9).
global_route -start_incremental
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
move_tile_output_buffers
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_route.congestion_repair2.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 8_grt_repair
write_db $build/8_grt.odb

# Detailed routing waits for timing that routing cannot close
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $::env(ROUTE_MIN_SETUP_SLACK) || $hold_slack < $::env(ROUTE_MIN_HOLD_SLACK)} {
  flow_fail route [format "slack after global route is %.1f ps setup and %.1f ps hold" $setup_slack $hold_slack]
}

# ASAP7 has no antenna rules, so this reports zero and repair has nothing to do
check_antennas -report_file $build/8_route.antenna_grt.rpt

# Detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/8_route.drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

check_antennas -report_file $build/8_route.antenna.rpt
global_connect
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
write_db $build/8_route.odb
