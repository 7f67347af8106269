# Detailed route of the top's routed ECO, in a session of its own, from the
# database that the ECO's edits and incremental global route left
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/amphibole_trig/columns.tcl

read_db $build/10_eco_grt.odb
set block [ord::get_db_block]
file delete $build/10_eco_retry

# On DRT-1231 the pin's net loses its wires, the database is written back and
# the ECO starts another session (10_eco_retry marks it)
set_thread_count $::env(THREADS)
if {[catch {detailed_route -output_drc $build/10_eco.drc.rpt \
    -droute_end_iter $::env(ECO_DROUTE_END_ITERATION) -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  set log [open $build/10_eco.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set iterm [$block findITerm [lindex $pins end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net for the pin of DRT-1231, [lindex $pins end]"
  }
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "eco: the net [$net getName] of DRT-1231 has no wires to remove"
  }
  odb::dbWire_destroy [$net getWire]
  write_db $build/10_eco_grt.odb
  puts "eco: route stopped on [lindex $pins end], whose net [$net getName] is routed again"
  close [open $build/10_eco_retry w]
  exit 1
}

read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]

# A net named like an instance stops sign-off's netlist reader (a signal and
# a cell of one name), and a SPEF reader takes its nodes for the instance's
# pins, so that its parasitics are lost: r26's chain jump buffers had 48 such
# nets. Each is renamed apart.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets named like an instance renamed"

write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog $build/10_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/10_eco.spef
}
foreach side {left right} {
  set flops [get_pins -of_objects [get_nets clk_column_$side] -filter "direction == input"]
  set arrivals [mean_arrivals [lmap pin $flops {get_full_name $pin}]]
  puts "column clocks: $side flags at [dict map {corner time} $arrivals {format %.1f $time}] ps"
}
report_clock_skew -digits 1
report_stage 10_eco
# Slew and capacitance misses on the extracted layout, for the run record
# (sign-off's electrical check judges them)
report_check_types -max_slew -max_capacitance -violators -digits 1

save_image -resolution $::env(FINAL_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/10_eco.png
