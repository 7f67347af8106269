# Routed ECO of the top: slew and hold repaired on the extracted parasitics,
# then only the touched nets are routed again
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/amphibole_trig/columns.tcl

read_db $build/9_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_final.spef
}
report_stage 10_eco_before

# Connections of every net, to find the nets that the repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}

# Repair
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
move_tile_output_buffers
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy

# Only new and resized cells move in legalization
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The touched nets lose their wires and are routed again
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $build/10_eco.congestion.rpt

set_thread_count $::env(THREADS)
detailed_route -output_drc $build/10_eco.drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)

write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog $build/10_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/10_eco.spef
}
report_clock_skew -digits 1
report_stage 10_eco

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/10_eco.png
