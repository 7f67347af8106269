# run: tile_x
# expect: UNKNOWN .*clamp output u_clamp_3\.gen_bit\[101\]
# The clamp gate of ev_valid in tile 3 gets its enable tied high, so it passes the tile's X.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set gates [netlist::find $statements {^\\?u_clamp_\d+\.gen_bit}]
set index [netlist::find $statements {^\\?u_clamp_3\.gen_bit\\?\[101\\?\]\.u_and$}]
if {[llength $index] != 1} {
    error "clamp gate of ev_valid in tile 3 not found"
}

lassign [netlist::clamp_pins $statements $gates $index] enable data
lset statements $index [netlist::connect [lindex $statements $index] $enable "1'b1"]
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
