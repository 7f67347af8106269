# Fill, final database, extraction and the routed picture
source $::env(FLOW_DIR)/common.tcl


# Marker repair
# The tile's route left 3 spacing markers on M3 between signal wires and the
# rails after 24 passes (run r18), and 1 in r24. With FINAL_MARKER_REPAIR, every
# signal net at a marker loses its wires and the router runs again over its
# own guides, in sessions of their own: a second route in the session of the
# first stuck at 4,410 markers at the top (run r19), and in r21 the repair's
# route stopped in its first pass on a pin without an access point (DRT-1231)
# on a net that the repair had not touched. That net then loses its wires too
# and a new session routes again, as in the top's ECO. The top's markers go to
# its routed ECO.
# Routes the nets without wires of a database, and the given nets after
# taking their wires, in sessions that retry after DRT-1231; returns the
# routed database, 9_repair.odb, whose markers are in 9_final.drc.rpt
proc route_again {input names} {
  global build
  set ::env(REPAIR_INPUT) $input
  set ::env(REPAIR_NETS) $names
  for {set attempt 1} {1} {incr attempt} {
    puts "final: route attempt $attempt"
    flush stdout
    if {![catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/repair_route.tcl >@ stdout 2>@ stderr}]} {
      break
    }
    if {$attempt >= 4 || ![file exists $build/9_repair_retry]} {
      flow_fail markers "the repair's route failed (attempt $attempt)"
    }
    set ::env(REPAIR_INPUT) $build/9_repair.odb
    set ::env(REPAIR_NETS) {}
  }
  return $build/9_repair.odb
}

lassign [marker_nets $build/8_route.drc.rpt] markers names
puts "final: $markers markers after the route, on [llength $names] nets"
set routed $build/8_route.odb
if {$::env(FINAL_MARKER_REPAIR) && $markers > 0} {
  puts "final: marker repair"
  set routed [route_again $build/8_route.odb $names]
  lassign [marker_nets $build/9_final.drc.rpt] markers names
  puts "final: $markers markers after routing the marker nets again"
}

# Repair on the extracted layout (flow/extracted_repair.tcl): slew misses, and
# hold under FINAL_HOLD_MARGIN at FF, are repaired on the routed database's
# extracted parasitics and the touched nets routed again, for at most
# FINAL_EXTRACTED_ROUNDS rounds. In r37 the route stage's estimate read two
# timestamp QN nets at 194.8 and 135.0 ps, which read 377.5 and 325.1 ps
# once extracted (limit 320).
set rounds [expr {[env_list FINAL_EXTRACTED_ROUNDS] eq "" ? 0 : $::env(FINAL_EXTRACTED_ROUNDS)}]
for {set round 1} {$round <= $rounds} {incr round} {
  set ::env(EXTRACTED_REPAIR_INPUT) $routed
  set ::env(EXTRACTED_REPAIR_SPEF) ""
  set ::env(EXTRACTED_REPAIR_OUTPUT) $build/9_extracted_$round.odb
  set ::env(EXTRACTED_REPAIR_RESULT) $build/9_extracted_$round.result
  set ::env(EXTRACTED_REPAIR_SLEW_MARGIN) $::env(FINAL_SLEW_MARGIN)
  set ::env(EXTRACTED_REPAIR_HOLD_MARGIN) [env_list FINAL_HOLD_MARGIN]
  puts "final: repair round $round on the extracted layout"
  flush stdout
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extracted_repair.tcl >@ stdout 2>@ stderr
  set result [open $build/9_extracted_$round.result]
  set outcome [string trim [read $result]]
  close $result
  puts "final: repair round $round: $outcome"
  if {$outcome eq "clean"} {
    break
  }
  if {![regexp {^changed \d+$} $outcome]} {
    flow_fail extracted_repair "unparsed result of round $round: $outcome"
  }
  set routed [route_again $build/9_extracted_$round.odb {}]
  lassign [marker_nets $build/9_final.drc.rpt] markers names
  puts "final: $markers markers after the round's route"
  if {$markers > 0} {
    set routed [route_again $routed $names]
    lassign [marker_nets $build/9_final.drc.rpt] markers names
    puts "final: $markers markers after routing the marker nets again"
  }
}
read_db $routed

read_libraries {ss ff}

# Fill cells only, since decaps added after routing can break spacing to wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]

# Scan enable tree's net names
# A SPEF reader takes a node name net:index as a pin of the instance of that
# name, and the timer dropped the parasitics of the enable tree's nets, which
# share their buffers' names (1,001 warnings in r24), so they are renamed
if {[env_list SCAN_ENABLE_TREE] ne ""} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $::env(SCAN_ENABLE)_tree_* $name] && [$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "final: $renamed enable tree nets renamed apart from their buffers"
}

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

# Threshold swaps on the extracted layout
# The tile's register read-back lost 30 ps from global route to extraction in
# r24 (+10.8 to -19.7 ps), so LVT cells are swapped for their SLVT twins on
# the extracted parasitics, to FINAL_VT_MARGIN ps of setup slack. A twin has
# the same footprint and pins, so the wires stay as they are. The swaps are
# chosen in one session and made in another on the database written above,
# which keeps the router's patches and the supply rules. Until r32 they were
# written into the DEF's components and the database read back from it, which
# left the tile's final database without global connection rules (run r34).
if {[env_list FINAL_VT_MARGIN] ne ""} {
  set ::env(VT_STAGE) 9_final
  set ::env(VT_MARGIN) $::env(FINAL_VT_MARGIN)
  flush stdout
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/vt_repair.tcl >@ stdout 2>@ stderr
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/vt_apply.tcl >@ stdout 2>@ stderr
  exit
}
report_clock_skew -digits 1
report_stage 9_final

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/9_final.png
