# One repair round on the extracted layout of a routed database, in a session
# of its own: slew misses, and hold under a margin where one is given, are
# repaired on the extracted parasitics, the new and resized cells are
# legalized, and the nets that the repair touched lose their wires and get a
# new global route. The caller routes them again in another session.
#
# EXTRACTED_REPAIR_INPUT   routed database
# EXTRACTED_REPAIR_SPEF    its parasitics; if empty, this session extracts them
# EXTRACTED_REPAIR_OUTPUT  database written with the new global route
# EXTRACTED_REPAIR_RESULT  file that receives "clean" or "changed N"
# EXTRACTED_REPAIR_SLEW_MARGIN  percent below each pin's limit
# EXTRACTED_REPAIR_HOLD_MARGIN  hold margin (ps) at FF, or empty for none
# EXTRACTED_REPAIR_SOURCES level scripts to source (the top's channel layers)
#
# Why: the route stage repairs slew on global-route parasitics, and nets that
# the detailed router lengthened read far slower once extracted. In r37 two
# QN nets of the tile's timestamp registers read 377.5 and 325.1 ps at SS
# against 320, where global route had estimated 194.8 and 135.0 ps.
source $::env(FLOW_DIR)/common.tcl
foreach file [env_list EXTRACTED_REPAIR_SOURCES] {
  source $file
}
foreach name {EXTRACTED_REPAIR_INPUT EXTRACTED_REPAIR_OUTPUT EXTRACTED_REPAIR_RESULT EXTRACTED_REPAIR_SLEW_MARGIN} {
  if {[env_list $name] eq ""} {
    flow_fail extracted_repair "$name is not set"
  }
}
file delete $::env(EXTRACTED_REPAIR_RESULT)

# A database extracted in the session that wrote it lost the router's patches, and the
# round's route then broke 82 nets (r38), so extraction runs apart
set spef [env_list EXTRACTED_REPAIR_SPEF]
if {$spef eq ""} {
  set spef [file rootname $::env(EXTRACTED_REPAIR_OUTPUT)].spef
  set ::env(EXTRACT_INPUT) $::env(EXTRACTED_REPAIR_INPUT)
  set ::env(EXTRACT_SPEF) $spef
  flush stdout
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
}

read_db $::env(EXTRACTED_REPAIR_INPUT)
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set slews [sta::max_slew_violation_count]
set hold [sta::worst_slack -min]
if {![string is integer -strict $slews] || ![string is double -strict $hold]} {
  flow_fail extracted_repair "no slew count ($slews) or hold slack ($hold)"
}
# sta::worst_slack gives the user's time unit, ps in this kit's SDC
set hold_ps $hold
set hold_margin [env_list EXTRACTED_REPAIR_HOLD_MARGIN]
puts [format "extracted repair: %d slew misses, worst hold %.1f ps (margin %s)" $slews $hold_ps \
  [expr {$hold_margin eq "" ? "none" : "$hold_margin ps"}]]
report_check_types -max_slew -violators -digits 1
if {$slews == 0 && ($hold_margin eq "" || $hold_ps >= $hold_margin)} {
  set out [open $::env(EXTRACTED_REPAIR_RESULT) w]
  puts $out clean
  close $out
  exit
}

# Connections of every net, to find the nets that the repair touches (as in
# the top's routed ECO); a swap between threshold flavours keeps the wires
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [footprint [$inst getMaster]]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}

# The route stage's global-route settings of each level
if {[env_list ROUTE_LAYER_ADJUSTMENTS] ne ""} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} elseif {[env_list ROUTE_LAYER_ADJUSTMENT] ne ""} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
}
if {[info procs reserve_channel_layers] ne ""} {
  reserve_channel_layers
}
global_route -start_incremental

repair_design -slew_margin $::env(EXTRACTED_REPAIR_SLEW_MARGIN)
if {$hold_margin ne ""} {
  set_dont_use $::env(SLVT_CELLS)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SETUP_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION)
  unset_dont_use $::env(SLVT_CELLS)
  set_cell_policy
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells move in legalization
set unchanged {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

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
puts "extracted repair: $touched nets touched"
global_route -end_incremental -congestion_report_file [file rootname $::env(EXTRACTED_REPAIR_OUTPUT)].congestion.rpt
global_connect
check_supply_rules [supply_rules]
write_db $::env(EXTRACTED_REPAIR_OUTPUT)
set out [open $::env(EXTRACTED_REPAIR_RESULT) w]
puts $out "changed $touched"
close $out
