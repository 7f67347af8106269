# run: tile_x
# expect: read of INFO in tile 0: response .*, expected
# Bit 49 of mgmt_rsp_tdata (STATUS bit 1) is tied low, so status 2 reads as 0.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set net {mgmt_rsp_tdata[49]}
set index [netlist::driver $statements $net]
if {$index < 0} {
    error "no driver of $net"
}
set statement [lindex $statements $index]
dict for {pin connection} [lindex [netlist::instance $statement] 2] {
    if {$connection eq $net} {
        set statement [netlist::connect $statement $pin status_bit_cut]
    }
}
lset statements $index $statement
set text [netlist::join_statements $statements]
regsub {endmodule\s*$} $text "  assign $net = 1'b0;\nendmodule\n" text
netlist::save [file join $directory top.v] $text
