# Abstract LEF and one Liberty view of the block. Each corner gets a session
# of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output.
source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  exit
}

read_libraries $corner

# The routed block is read with its clock tree and extracted parasitics, so
# the view carries the tree's insertion delay for the top's tree to balance.
# An early view of a block with its tree but not yet routed takes placement
# estimates.
set tree [expr {$stage in {7_cts 8_grt 9_final}}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc_checked $::env(VIEW_SDC)

# input transition of the setup views
# Each data input's setup is one value, taken at the transition set here and
# not at an ideal edge: a 250 ps edge on the tile's rst_n lengthened its path
# to a clock gate by 67.5 ps over an ideal one (r36). The same value goes into
# these views as each data input's max_transition, so the level above repairs
# its nets to the pins within it. The fast view serves hold, and an ideal edge
# is its early case.
set limited_inputs {}
if {$corner in {ss tt}} {
  set supplies [concat $::env(POWER_NETS) $::env(GROUND_NETS)]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $supplies} {
      lappend ports $port
      lappend limited_inputs [get_full_name $port]
    }
  }
  set_input_transition $::env(VIEW_INPUT_TRANSITION) $ports
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers
if {$stage eq "9_final"} {
  read_spef $build/9_final.spef
} else {
  if {$tree} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

if {[llength $limited_inputs] > 0} {
  set view $views/$::env(TOP)_$corner.lib
  set in [open $view]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set result {}
  set limited {}
  foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend result $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $limited_inputs} {
      lappend result "${indent}max_transition : $::env(VIEW_INPUT_TRANSITION);"
      lappend limited $pin
    }
  }
  if {[llength $limited] != [llength $limited_inputs]} {
    puts "Error: [llength $limited] of [llength $limited_inputs] data inputs found in $view for their max_transition"
    exit 1
  }
  set out [open $view w]
  puts -nonewline $out [join $result \n]
  close $out
  puts "[llength $limited] data inputs limited to $::env(VIEW_INPUT_TRANSITION) ps in the $corner view"
}

# The clock insertion from the block's clock pin to the registers that
# capture its port inputs, as the mean of their clock pins' arrivals (ps). The
# top balances the registers that launch into those ports to it (the routed
# ECO's column clocks). The Liberty view's clock tree paths span every
# register of the block and read 24 ps short of these at SS (run r16).
if {$tree && [info exists ::env(VIEW_INSERTION_PORTS)]} {
  sta::worst_slack_cmd max
  set times {}
  foreach end [get_fanout -from [get_ports $::env(VIEW_INSERTION_PORTS)] -endpoints_only -flat] {
    set inst [$end instance]
    if {[get_property $end direction] ne "input" || [get_cells -quiet [get_full_name $inst]] eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] {
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  if {[llength $times] == 0} {
    puts "Error: no register captures $::env(VIEW_INSERTION_PORTS)"
    exit 1
  }
  set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set out [open $views/$::env(TOP)_$corner.insertion w]
  puts $out [format %.1f $insertion]
  close $out
  puts [format "insertion to the %d registers behind %s: %.1f ps" [llength $times] $::env(VIEW_INSERTION_PORTS) $insertion]
}

# The fast view serves hold, so it gets the early clock-to-output
if {$corner eq "ff"} {
  early_clock_to_output $views/$::env(TOP)_$corner.lib
}
