# run: reset
# expect: UNKNOWN .*pwr_off_ack
# The register behind pwr_off_ack loads its own output, so no reset ever reaches it.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set index [netlist::register_behind $statements pwr_off_ack]
set statement [lindex $statements $index]
set pins [lindex [netlist::instance $statement] 2]
lset statements $index [netlist::connect $statement D [dict get $pins QN]]
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
