# Reading and editing flat gate-level netlists (one module, written by Yosys or OpenROAD)

namespace eval netlist {}

proc netlist::load {path} {
    if {![file readable $path]} {
        error "netlist $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc netlist::save {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Statements end at semicolons, and neither writer puts one inside a name
proc netlist::statements {text} {
    return [split $text ";"]
}

proc netlist::join_statements {statements} {
    return [join $statements ";"]
}

# Cell, instance name and pin connections, or an empty list for any other statement
proc netlist::instance {statement} {
    regsub -all {/\*.*?\*/} $statement {} statement
    regsub -all -line {//.*$} $statement {} statement
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        return {}
    }
    if {$cell in {module input output inout wire reg assign supply0 supply1}} {
        return {}
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    return [list $cell $name $pins]
}

# Bits of a connection, most significant first: a net, a bit, a part select or a concatenation
proc netlist::bits {connection} {
    set connection [string trim $connection]
    if {[regexp {^\{(.*)\}$} $connection -> inner]} {
        set result {}
        foreach part [netlist::split_concatenation $inner] {
            lappend result {*}[netlist::bits $part]
        }
        return $result
    }
    if {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $connection -> base high low]} {
        set result {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set i $high} {$i != $low + $step} {incr i $step} {
            lappend result "$base\[$i\]"
        }
        return $result
    }
    return [list $connection]
}

proc netlist::split_concatenation {inner} {
    set parts {}
    foreach part [split $inner ","] {
        set part [string trim $part]
        if {$part ne ""} {
            lappend parts $part
        }
    }
    return $parts
}

# Replace the connection of one pin in an instance statement
proc netlist::connect {statement pin net} {
    if {![regexp -indices "\\.${pin}\\s*\\(\[^()\]*\\)" $statement span]} {
        error "pin $pin not found in: [string trim $statement]"
    }
    return [string replace $statement {*}$span ".${pin}($net )"]
}

# Output pins of the kit cells
proc netlist::is_output {pin} {
    return [expr {$pin in {Y QN Q GCLK H L CON SN}}]
}

# Index of the statement whose cell drives a net, or -1
proc netlist::driver {statements net} {
    set index 0
    foreach statement $statements {
        if {[string first $net $statement] >= 0} {
            set instance [netlist::instance $statement]
            if {$instance ne ""} {
                dict for {pin connection} [lindex $instance 2] {
                    if {[netlist::is_output $pin] && $connection eq $net} {
                        return $index
                    }
                }
            }
        }
        incr index
    }
    return -1
}

# Index of the register behind a net, through buffers and inverters
proc netlist::register_behind {statements net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set index [netlist::driver $statements $net]
        if {$index < 0} {
            error "no driver for $net"
        }
        lassign [netlist::instance [lindex $statements $index]] cell name pins
        if {[dict exists $pins CLK]} {
            return $index
        }
        if {![regexp {^(BUF|INV|HB)} $cell]} {
            error "$net is driven by $cell $name, which is not a register"
        }
        set net [dict get $pins A]
    }
    error "no register within 8 buffers of $net"
}

# Indexes of the instances whose names match a pattern
proc netlist::find {statements pattern} {
    set result {}
    set index 0
    foreach statement $statements {
        set instance [netlist::instance $statement]
        if {$instance ne "" && [regexp $pattern [lindex $instance 1]]} {
            lappend result $index
        }
        incr index
    }
    return $result
}

# Enable and data pin of one clamp gate among all of them: the enable net is shared by
# many gates, and the tile net by none
proc netlist::clamp_pins {statements gates index} {
    set uses [dict create]
    foreach gate $gates {
        dict for {pin net} [lindex [netlist::instance [lindex $statements $gate]] 2] {
            if {![netlist::is_output $pin]} {
                dict incr uses $net
            }
        }
    }
    set enable ""
    set data ""
    dict for {pin net} [lindex [netlist::instance [lindex $statements $index]] 2] {
        if {[netlist::is_output $pin]} {
            continue
        }
        if {[dict get $uses $net] > 1} {
            set enable $pin
        } else {
            set data $pin
        }
    }
    if {$enable eq "" || $data eq ""} {
        error "enable and data pins of clamp gate $index not told apart"
    }
    return [list $enable $data]
}
