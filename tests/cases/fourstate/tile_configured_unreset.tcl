# run: reset
# expect: UNKNOWN .*mgmt_rsp_tdata
# The tile register behind cfg_configured loads its own output, so every tile reports an
# unknown configuration once the clamps open.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $tile]]
set index [netlist::register_behind $statements cfg_configured]
set statement [lindex $statements $index]
set pins [lindex [netlist::instance $statement] 2]
lset statements $index [netlist::connect $statement D [dict get $pins QN]]
netlist::save [file join $directory tile.v] [netlist::join_statements $statements]
