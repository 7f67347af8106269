# Fill, final database, extraction and the routed picture
source $::env(FLOW_DIR)/common.tcl

read_db $build/8_route.odb

# The tile's route left 3 spacing markers on M3 between signal wires and the
# rails after 24 passes (run r18). With FINAL_MARKER_REPAIR, every signal net at
# a marker loses its wires, and the router runs again over its own guides in
# this session, since a second route in the session of the first stuck at
# 4,410 markers at the top (run r19). It is off: in r21 that route stopped in
# its first pass on a pin without an access point (DRT-1231) on a net that the
# repair had not touched, and it needs the top ECO's retry in sessions of
# their own. The top's markers go to its routed ECO.
lassign [marker_nets $build/8_route.drc.rpt] markers names
set block [ord::get_db_block]
set repaired {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail markers "no net $name from $build/8_route.drc.rpt"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend repaired $net
  }
}
puts "final: $markers markers after the route, on [llength $names] nets, [llength $repaired] of them signal nets"
if {$::env(FINAL_MARKER_REPAIR) && [llength $repaired] > 0} {
  foreach net $repaired {
    puts "final: routing [$net getName] again"
    odb::dbWire_destroy [$net getWire]
  }
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $build/9_final.drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  lassign [marker_nets $build/9_final.drc.rpt] markers names
  puts "final: $markers markers after routing the nets again"
}

read_libraries {ss ff}

# Fill cells only, since decaps added after routing can break spacing to wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)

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
report_clock_skew -digits 1
report_stage 9_final

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/9_final.png
