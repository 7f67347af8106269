# run: tile_x
# expect: compile: .*ev_bitmap
# Tile 1 gets one bit too few on ev_bitmap. Icarus only warns about the width, and the
# run must still stop there.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set index [netlist::find $statements {^u_tile_1$}]
if {[llength $index] != 1} {
    error "u_tile_1 not found"
}
set statement [lindex $statements $index]
set bits [netlist::bits [dict get [lindex [netlist::instance $statement] 2] ev_bitmap]]
set narrow "{[join [lrange $bits 1 end] { , }] }"
lset statements $index [netlist::connect $statement ev_bitmap $narrow]
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
