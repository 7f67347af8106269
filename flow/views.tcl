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

# Early clock-to-output in the fast view
# write_timing_model takes every output's arc from the late path, on which
# each cell pin has its largest capacitance. At FF the early path of a tile
# output is about 8 ps shorter, and the top, which reads hold from this view,
# read the tile's outputs that much late. The fast view's arcs therefore move
# by each output's early-late difference, measured without derate.
if {$corner eq "ff"} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
  }
  set shifts [dict create]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
        dict set shifts [get_full_name $port] $edge [expr {$early - $late}]
      }
    }
  }

  set file $views/$::env(TOP)_$corner.lib
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set arc 0
  set table ""
  set moved {}
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc 0
      set table ""
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set arc 1
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group]} {
      set table $group
    }
    if {$arc && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
      set edge [string range $table 5 end]
      if {![dict exists $shifts $pin $edge]} {
        puts "Error: no early and late arrival at output $pin ($edge) for the fast view"
        exit 1
      }
      set shift [dict get $shifts $pin $edge]
      if {$shift > 0.0 || $shift < -50.0} {
        puts [format "Error: early-late difference %.2f ps at output %s (%s) is out of range" $shift $pin $edge]
        exit 1
      }
      set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $values {,}]$tail"
      lappend moved $shift
    }
    lappend result $line
  }
  set out [open $file w]
  puts -nonewline $out [join $result \n]
  close $out
  if {[llength $moved] == 0} {
    puts "Error: no clock-to-output arc found in $file"
    exit 1
  }
  set moved [lsort -real $moved]
  puts [format "fast view: %d clock-to-output tables moved by %.2f to %.2f ps" [llength $moved] \
    [lindex $moved 0] [lindex $moved end]]
}
