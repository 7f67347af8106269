# Threshold swaps on the extracted layout, chosen in a session of their own.
# VT_STAGE names the routed stage (9_final, or the top's 10_eco), whose
# database and SPEF are read, and VT_MARGIN the setup slack (ps) to reach.
source $::env(FLOW_DIR)/common.tcl

foreach name {VT_STAGE VT_MARGIN} {
  if {[env_list $name] eq ""} {
    flow_fail threshold_swaps "$name is not set"
  }
}
set stage $::env(VT_STAGE)
read_db $build/$stage.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_cell_policy
foreach corner {ss ff} {
  read_spef -corner $corner $build/$stage.spef
}
set_propagated_clock [all_clocks]

# A swap outside an incremental global route crashed in the router's
# callbacks, and inside one the router took up the wires of the swapped
# cells' nets (215 nets for 63 swaps, r24). So this session only chooses the
# swaps, and flow/vt_apply.tcl makes them in a session without the router.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_layers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(VT_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)

set swaps [open $build/$stage.swaps w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
    incr count
  }
}
close $swaps
puts "$stage: $count threshold swaps chosen"
