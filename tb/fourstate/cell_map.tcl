# Models of the LVT and SLVT cells in a netlist, mapped onto the kit's RVT models
#   tclsh cell_map.tcl KIT_VERILOG_DIR OUTPUT NETLIST...
# The kit ships behavioural models for the RVT flavour only. The cells have the same
# function in every flavour, so each _L or _SL cell becomes a wrapper of its _R twin.

lassign $argv kit_dir output
set netlists [lrange $argv 2 end]

# kit models and their ports
set kit_files [glob -nocomplain [file join $kit_dir asap7sc7p5t_*_RVT_*.v]]
lappend kit_files [file join $kit_dir empty.v]
foreach path $kit_files {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match base header} [regexp -all -inline {module\s+(\w+)_ASAP7_75t_R\s*(\([^)]*\))?\s*;} $text] {
        set start [string first $match $text]
        set body [string range $text $start [string first endmodule $text $start]]
        set declarations {}
        foreach {declaration direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]*);} $body] {
            lappend declarations "  $direction $names;"
        }
        set ports {}
        if {$header ne ""} {
            set ports [lmap port [split [string trim $header "()"] ","] {string trim $port}]
        }
        set model($base) [list $ports $declarations]
    }
}
if {[array size model] == 0} {
    puts stderr "cell_map: no kit models found in $kit_dir"
    exit 1
}

# cells used
set used {}
foreach path $netlists {
    if {![file readable $path]} {
        puts stderr "cell_map: netlist $path is missing"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s} $text] {
        dict set used $cell 1
    }
}

set lines [list "`timescale 1ns/1ps"]
set missing {}
foreach cell [lsort [dict keys $used]] {
    regexp {^(\w+)_ASAP7_75t_(L|SL|R)$} $cell -> base flavour
    if {![info exists model($base)]} {
        lappend missing $cell
        continue
    }
    if {$flavour eq "R"} {
        continue
    }
    lassign $model($base) ports declarations
    if {[llength $ports] == 0} {
        lappend lines "module $cell;" "endmodule"
        continue
    }
    set connections [lmap port $ports {string cat ".$port" "($port)"}]
    lappend lines "module $cell ([join $ports {, }]);" {*}$declarations
    lappend lines "  ${base}_ASAP7_75t_R kit_cell ([join $connections {, }]);" "endmodule"
}

if {[llength $missing] > 0} {
    puts stderr "cell_map: no kit model for [join $missing {, }]"
    exit 1
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "cell_map: [dict size $used] cell types, models in $output"
