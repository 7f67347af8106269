# One mode's constraints made self-contained for the chip
source $::env(FLOW_DIR)/common.tcl

set sdc $::env(HANDOFF_SDC)
set mode [file rootname [file tail $sdc]]
read_db $::env(HANDOFF_DB)
read_libraries ss
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# The constraints as read, for flow/handoff/sdc_check.tcl
write_sdc -no_timestamp $::env(HANDOFF_AS_READ)

# An object in the arrival's options is written as a query of its name
proc object_word {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return [list $word]
  }
  set name [string map {[ \\[ ] \\]} [get_full_name $word]]
  switch $type {
    Pin {return "\[get_pins {$name}\]"}
    Port {return "\[get_ports {$name}\]"}
    Clock {return "\[get_clocks {$name}\]"}
    default {error "no query for an object of type $type ($name)"}
  }
}

# Sourced files inlined. The sign-off library stays out, and each mean clock
# arrival that it gives is resolved on the routed top into its reference pin.
proc inline {path out} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      puts $out "# $name"
      inline [file join [file dirname $path] $name] $out
    } elseif {[regexp {^\s*source /opt/signoff/sdc.tcl\s*$} $line]} {
      puts $out "# Mean clock arrivals at the port registers, resolved on the routed database"
    } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent variable clock]} {
      set words [lmap word [at_mean_arrival $clock] {object_word $word}]
      puts $out "${indent}set $variable \[list [join $words]\]"
    } elseif {[regexp {^\s*source\M|mean_arrival|mean_clock_arrival} $line]} {
      error "$path: no rule to inline '[string trim $line]'"
    } else {
      puts $out $line
    }
  }
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# [[ord::get_db_block] getName], mode $mode, for the chip: written by flow/handoff/sdc.tcl from $sdc"
puts $out "# with every sourced file inlined\n"
inline $sdc $out
close $out
