# Mirroring of a legalized database, for optimize_mirroring_apart (flow/common.tcl)
source $::env(FLOW_DIR)/common.tcl

read_db $::env(MIRROR_INPUT)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set channel [open $::env(MIRROR_OUTPUT) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $channel [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
close $channel
