# run: tile_x
# expect: tile 2 clocked [0-9]+ times in reset, expected 0 to 0
# Tile 2 takes clk_core past its clock gate, so it is clocked while the rail is off.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set index [netlist::find $statements {^u_tile_2$}]
if {[llength $index] != 1} {
    error "u_tile_2 not found"
}
lset statements $index [netlist::connect [lindex $statements $index] clk_core clk_core]
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
