# Probes on the clamp outputs of the top netlist, for the tile X run
#   tclsh clamp_probes.tcl TOP_NETLIST OUTPUT
# Synthesis flattens iso_clamp, but each clamp gate keeps its instance name
# (u_clamp_T.gen_bit[i].u_and), so the clamps are found by name. Each tile output must
# reach the top's logic only through a clamp gate of its own tile, with at most buffers
# and inverters in between, or the clamps would not cover every net past the tile.

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv top_netlist output
set tile_outputs {cfg_rsp_valid cfg_rsp_rdata cfg_rsp_error cfg_configured ev_valid ev_bitmap
                  ev_timestamp ev_flow scan_out}

if {[catch {netlist::load $top_netlist} text]} {
    puts stderr "clamp_probes: $text"
    exit 1
}

# drivers and loads of every net
set tiles {}
set clamps {}
set loads [dict create]
set top_ports {}
foreach statement [netlist::statements $text] {
    if {[regexp {^\s*output\s+(?:\[[^\]]*\]\s*)?(.*)$} $statement -> names]} {
        foreach name [split $names ","] {
            lappend top_ports [string trim $name]
        }
        continue
    }
    if {[regexp {^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$} $statement -> left right]} {
        foreach bit [netlist::bits $right] {
            dict lappend loads $bit [list assign $left {}]
        }
        continue
    }
    set instance [netlist::instance $statement]
    if {$instance eq ""} {
        continue
    }
    lassign $instance cell name pins
    if {$cell eq "port_tile"} {
        dict set tiles $name $pins
        continue
    }
    if {[regexp {^\\?u_clamp_(\d+)\.gen_bit\\?\[(\d+)\\?\]\.u_and$} $name -> tile bit]} {
        lappend clamps [list $name $tile $bit]
    }
    dict for {pin net} $pins {
        if {![netlist::is_output $pin]} {
            foreach bit [netlist::bits $net] {
                dict lappend loads $bit [list $cell $name $pin]
            }
        }
    }
    set cells($name) [list $cell $pins]
}

set errors {}
if {[dict size $tiles] != 8} {
    lappend errors "found [dict size $tiles] port_tile instances, expected 8"
}
if {[llength $clamps] == 0} {
    lappend errors "no clamp gates named u_clamp_*"
}

# A net is covered when every load is a clamp gate of the tile, or a buffer or inverter
# whose output is covered in turn
proc covered {net tile depth} {
    global loads cells errors top_ports
    if {[regexp {^([A-Za-z_]\w*)(\[\d+\])?$} $net -> base] && $base in $top_ports} {
        lappend errors "tile $tile output net $net is a top output port"
        return 0
    }
    if {$depth > 8} {
        lappend errors "tile $tile output net $net passes more than 8 buffers"
        return 0
    }
    set count 0
    foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
        lassign $load cell name pin
        if {[regexp {^\\?u_clamp_(\d+)\.gen_bit} $name -> clamp_tile] && $clamp_tile == $tile} {
            incr count
        } elseif {[regexp {^(BUF|INV|HB)} $cell] && [info exists cells($name)]} {
            set driven [dict get [lindex $cells($name) 1] Y]
            covered $driven $tile [expr {$depth + 1}]
            incr count
        } else {
            lappend errors "tile $tile output net $net reaches $cell $name pin $pin without a clamp"
        }
    }
    return $count
}

set clamped 0
set unused 0
dict for {name pins} $tiles {
    if {![regexp {^u_tile_(\d+)$} $name -> tile]} {
        lappend errors "unexpected port_tile instance $name"
        continue
    }
    foreach port $tile_outputs {
        if {![dict exists $pins $port]} {
            lappend errors "$name has no connection on $port"
            continue
        }
        foreach net [netlist::bits [dict get $pins $port]] {
            if {$net eq "" || [string match "*'*" $net]} {
                continue
            }
            if {[covered $net $tile 0] > 0} {
                incr clamped
            } else {
                incr unused
            }
        }
    }
}

if {[llength $errors] > 0} {
    foreach error [lrange $errors 0 19] {
        puts stderr "clamp_probes: $error"
    }
    puts stderr "clamp_probes: FAIL, [llength $errors] tile outputs not covered by clamps"
    exit 1
}

# probe module
set count [llength $clamps]
set lines [list "// Clamp gate outputs of $top_netlist" "module clamp_probes;" \
               "  localparam int COUNT = $count;" "  wire \[COUNT-1:0\] outputs;"]
set index 0
foreach clamp [lsort -dictionary -index 0 $clamps] {
    set name [lindex $clamp 0]
    lappend lines "  assign outputs\[$index\] = fourstate_tb.dut.$name .Y;"
    incr index
}
lappend lines "" "  function automatic string name(input int index);" "    case (index)"
set index 0
foreach clamp [lsort -dictionary -index 0 $clamps] {
    lappend lines "      $index: name = \"[string map {\\ {}} [lindex $clamp 0]]\";"
    incr index
}
lappend lines "      default: name = \"?\";" "    endcase" "  endfunction" "endmodule"
netlist::save $output "[join $lines \n]\n"
puts "clamp_probes: $count clamp gates probed, $clamped tile output bits clamped, $unused unused"
