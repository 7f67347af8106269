# run: tile_x
# expect: tile 6 output net .* without a clamp
# One load of the clamped cfg_rsp_valid of tile 6 is moved onto the tile's own output.

source [file join [file dirname [info script]] .. .. .. tb fourstate netlist.tcl]
lassign $argv top tile directory

set statements [netlist::statements [netlist::load $top]]
set gates [netlist::find $statements {^\\?u_clamp_\d+\.gen_bit}]
set index [netlist::find $statements {^\\?u_clamp_6\.gen_bit\\?\[38\\?\]\.u_and$}]
if {[llength $index] != 1} {
    error "clamp gate of cfg_rsp_valid in tile 6 not found"
}
lassign [netlist::clamp_pins $statements $gates $index] enable data
set pins [lindex [netlist::instance [lindex $statements $index]] 2]
set clamped [dict get $pins Y]
set tile_net [dict get $pins $data]

set moved 0
set position 0
foreach statement $statements {
    if {!$moved && $position != $index && [string first $clamped $statement] >= 0} {
        set instance [netlist::instance $statement]
        if {$instance ne ""} {
            dict for {pin net} [lindex $instance 2] {
                if {$net eq $clamped && !$moved} {
                    lset statements $position [netlist::connect $statement $pin $tile_net]
                    set moved 1
                }
            }
        }
    }
    incr position
}
if {!$moved} {
    error "no load of $clamped found"
}
netlist::save [file join $directory top.v] [netlist::join_statements $statements]
