# run: tile_x
# expect: tile request strobes
# The request strobe of tile 5 is taken from mgmt_req_tvalid, so requests reach an off tile.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set index [netlist::find $statements {^u_tile_5$}]
if {[llength $index] != 1} {
    error "u_tile_5 not found"
}
lset statements $index [netlist::connect [lindex $statements $index] cfg_req_valid mgmt_req_tvalid]
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
