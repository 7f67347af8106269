# Global and detailed routing
source $::env(FLOW_DIR)/common.tcl

read_db $build/7_cts.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
set_propagated_clock [all_clocks]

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
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt

# Scan enable tree at global route
if {[env_list SCAN_ENABLE_TREE] ne ""} {
  source $::env(FLOW_DIR)/fanout_tree.tcl
  set slew [tree_worst_slew $::env(SCAN_ENABLE)]
  puts [format "scan enable tree: worst slew %.1f ps at global route, limit %s ps" $slew $::env(SCAN_ENABLE_SLEW_LIMIT)]
  if {$slew > $::env(SCAN_ENABLE_SLEW_LIMIT)} {
    flow_fail route [format "scan enable slew %.1f ps at global route" $slew]
  }
}

# Repair on global-route parasitics
# Long nets along the strip (the register read-back, for one) read 100 to
# 160 ps slower on routed layers than placement estimated, so slew, setup and
# hold are repaired again, with the changed nets rerouted incrementally.
# Setup is repaired to ROUTE_SETUP_MARGIN above zero, since the detailed
# route took up to 10 ps from paths that global route had met (run r13), and
# slew to ROUTE_SLEW_MARGIN percent below the limit, since a routed scan enable
# wire read 13% slower than its global route (run r17).
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_route.congestion_repair.rpt
estimate_parasitics -global_routing

# Legalizing the first round's buffers moved cells up to 10 um and left 9 ps
# of hold on scan paths between gated registers (run r5), so a second round
# repairs what the first one's placement undid
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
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
