# run: tile_x
# expect: pwr_off_ack = 0, expected 1
# pwr_off_ack is tied low, so the off state is never acknowledged.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set net pwr_off_ack
set index [netlist::driver $statements $net]
if {$index < 0} {
    error "no driver of $net"
}
set statement [lindex $statements $index]
dict for {pin connection} [lindex [netlist::instance $statement] 2] {
    if {$connection eq $net} {
        set statement [netlist::connect $statement $pin ack_cut]
    }
}
lset statements $index $statement
set text [netlist::join_statements $statements]
regsub {endmodule\s*$} $text "  assign $net = 1'b0;\nendmodule\n" text
netlist::save [file join $directory top.v] $text
