# Mirroring of the top's legalized tree stage, for flow/amphibole_trig/cts.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $build/7_cts_legal.odb
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set channel [open $build/7_cts.mirrored w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $channel [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
close $channel
