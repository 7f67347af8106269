# Flat timing of amphibole_trig with every tile read from its own netlist, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tile_master $::env(FLAT_TILE_MASTER)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"

proc fail {message} {
  puts "FLAT TIMING FAILED: $message"
  exit 1
}

# OpenSTA only warns about most faults in its inputs and goes on, so every
# message that a step prints stops the run unless the pattern allows it.
proc run_step {step script {allowed {}}} {
  set start [clock milliseconds]
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  log_time $step $start
  if {$status} {
    fail "$step: $message"
  }
  set unexpected {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    fail "$step:\n[join [lrange $unexpected 0 19] \n]"
  }
  return $text
}

proc log_time {step start} {
  puts [format "flat: %s took %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# libraries
# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell, so the platform suppresses that message and so do we.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty $lib is missing"
  }
  run_step "read_liberty $lib" [list read_liberty $lib]
}

# netlists
# The tile's netlist comes first, so that port_tile links to its module.
foreach {level netlist} [list tile $::env(FLAT_TILE_NETLIST) top $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "$level netlist $netlist is missing"
  }
  run_step "read_verilog $netlist" [list read_verilog $netlist]
  puts $summary "${level}_netlist $netlist"
}

# Taps and fill have no Liberty and become black boxes. Any other cell
# without a model is a link failure.
run_step "link_design" [list link_design $::env(FLAT_TOP)] {module (\S+) not found\. Creating black box}
set start [clock milliseconds]
set physical_cells $::env(FLAT_PHYSICAL_CELLS)
set black_boxes 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $instance ref_name]
  if {$cell ni $physical_cells || [llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ($cell)"
  } else {
    incr black_boxes
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a model:\n[join [lrange $unlinked 0 19] \n]"
}
set tiles {}
foreach instance [get_cells -filter "ref_name == $tile_master" *] {
  if {![get_property $instance is_hierarchical]} {
    fail "[get_full_name $instance] did not link to the $tile_master module"
  }
  lappend tiles [get_full_name $instance]
}
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  fail "[llength $tiles] instances of $tile_master linked, expected $::env(FLAT_TILE_COUNT)"
}
log_time "model check" $start
puts $summary "link tiles [llength $tiles] physical_only $black_boxes"

# parasitics
if {$::env(FLAT_NO_SPEF) eq "1"} {
  puts "FLAT TIMING: development run without parasitics"
  puts $summary "parasitics none"
} else {
  foreach spef [list $top_spef $tile_spef] {
    if {$spef eq ""} {
      fail "no SPEF given"
    }
    if {![file readable $spef]} {
      fail "SPEF $spef is missing"
    }
  }

  # The top's SPEF must come first. OpenSTA then joins each boundary net's
  # two parts. Read after the tiles, it replaces the boundary nets and drops
  # the tile's parts, which shows as partly annotated drivers below.
  run_step "read_spef $top_spef" [list read_spef $top_spef]
  foreach tile $tiles {
    run_step "read_spef -path $tile $tile_spef" [list read_spef -path $tile $tile_spef]
  }

  # A driver whose net has no load has nothing to annotate. Any other
  # unannotated driver means that a SPEF does not match its netlist.
  set text [run_step "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
  set kind ""
  set unloaded 0
  set missing {}
  set unannotated -1
  set partial -1
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
      set kind full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set kind partial
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      if {$driver eq ""} {
        fail "unannotated driver $name not found in the netlist"
      }
      set loads [expr {[llength [get_fanout -from $driver -pin_levels 1 -flat]] - 1}]
      if {$kind eq "full" && $loads == 0} {
        incr unloaded
      } else {
        lappend missing "$name ($kind, $loads loads)[expr {$kind eq "partial" ? ", none at" : ""}]"
      }
    } elseif {$kind eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      lset missing end "[lindex $missing end] $load"
    } else {
      fail "unparsed line in the annotation report: $line"
    }
  }
  if {$unannotated < 0 || $partial < 0} {
    fail "the annotation report gave no driver counts"
  }
  if {$unloaded + [llength $missing] != $unannotated + $partial} {
    fail "the annotation report counts [expr {$unannotated + $partial}] drivers and lists\
      [expr {$unloaded + [llength $missing]}]"
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads are not annotated:\n[join [lrange $missing 0 19] \n]"
  }
  puts $summary "parasitics $top_spef $tile_spef unloaded_drivers $unloaded"
}

# constraints
# The port budgets in the SDC place their reference on the propagated tree.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
if {![file readable $sdc]} {
  fail "SDC $sdc is missing"
}
run_step "read_sdc $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
set derate $::env(OCV_DERATE)
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind [expr {1.0 - $derate}]
  set_timing_derate -late $kind [expr {1.0 + $derate}]
}
puts $summary "derate $derate"

# Clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# scan_shift the registers behind every clock gate went unclocked. The case
# analysis of a port that holds an SE pin at 1 is moved to the port's leaf
# loads behind its buffers and inverters, except those SE pins, which then
# see a switching enable and pass the clock.
proc leaf_loads {driver value} {
  set leaves {}
  foreach load [get_fanout -from $driver -pin_levels 1 -flat] {
    if {[get_full_name $load] eq [get_full_name $driver] || [get_property $load direction] ne "input"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $load] ref_name]
    set output [get_pins -quiet "[get_full_name [get_cells -of_objects $load]]/Y"]
    if {[regexp {^(BUF|HB)} $cell] && $output ne ""} {
      set leaves [concat $leaves [leaf_loads $output $value]]
    } elseif {[regexp {^INV} $cell] && $output ne ""} {
      set leaves [concat $leaves [leaf_loads $output [expr {1 - $value}]]]
    } else {
      lappend leaves [list $load $value]
    }
  }
  return $leaves
}

# Constants disable the arcs that get_fanout follows, so each held port is
# released before its loads are traced.
set released 0
foreach port [all_inputs] {
  set port_value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$port_value ni {0 1}} {
    continue
  }
  unset_case_analysis $port
  set leaves [leaf_loads $port $port_value]
  set gates {}
  foreach leaf $leaves {
    lassign $leaf pin value
    if {$value == 1 && [get_property $pin lib_pin_name] eq "SE"
        && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    }
  }
  if {[llength $gates] == 0} {
    set_case_analysis $port_value $port
    continue
  }
  foreach leaf $leaves {
    lassign $leaf pin value
    if {$pin ni $gates} {
      set_case_analysis $value $pin
    }
  }
  incr released [llength $gates]
  puts "flat: [get_full_name $port] held at $port_value on [expr {[llength $leaves] - [llength $gates]}] leaf pins,\
    [llength $gates] clock gate SE pins left switching"
}
puts $summary "clock_gate_se_released $released"

# Registers that no clock reaches would drop out of the slack figures unseen.
set text [run_step "check_setup" {check_setup -verbose -no_clock -loops}]
set findings [lsearch -all -inline -not [split [string trim $text] \n] {}]
if {[llength $findings]} {
  fail "check_setup:\n[join [lrange $findings 0 29] \n]"
}

# The scan enable switches the D pin checks of a scan flop off, so in
# scan_shift every D pin is an endpoint without a check. Pins held constant
# and outputs without a load have nothing to time either. Any other endpoint
# without a check fails the run.
set text [run_step "check_setup -unconstrained_endpoints" {check_setup -unconstrained_endpoints} \
  {There (are|is) \d+ unconstrained endpoints?\.}]
set explained 0
if {[string trim $text] ne ""} {
  set start [clock milliseconds]
  set unchecked {}
  set kinds {}
  set candidates [dict create]
  foreach pin [concat [all_registers -data_pins] [sta::endpoints]] {
    dict set candidates $pin 1
  }
  foreach output [all_outputs] {
    if {[get_property $output slack_max] eq "INF" && [get_property $output slack_min] eq "INF"} {
      lappend unchecked [get_full_name $output]
      dict incr kinds "output port"
    }
  }
  foreach pin [dict keys $candidates] {
    if {[$pin is_top_level_port]
        || [get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
      continue
    }
    set enable [get_pins -quiet "[get_full_name [$pin instance]]/SE"]
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    set unloaded [expr {[get_property $pin direction] eq "output"
                        && [llength [get_fanout -from $pin -pin_levels 1 -flat]] == 1}]
    set scan_data [expr {$enable ne "" && [get_property $pin lib_pin_name] eq "D"
                         && [sta::pin_sim_logic_value $enable] eq "1"}]
    if {$constant || $unloaded || $scan_data} {
      incr explained
    } else {
      lappend unchecked [get_full_name $pin]
      dict incr kinds "[get_property $pin lib_pin_name] pin"
    }
  }
  log_time "endpoint check" $start
  if {[llength $unchecked]} {
    fail "[llength $unchecked] endpoints without a timing check ([string trim $text]),\
      by kind: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]\n[join [lrange $unchecked 0 19] \n]"
  }
}
puts $summary "unchecked_endpoints explained $explained"

# slack
set start [clock milliseconds]
set infinite 1e20
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  if {abs($worst) > $infinite} {
    fail "no $check path was timed"
  }
  puts $summary [format "%s wns %s tns %s violations %d" $check [ps $worst] \
    [ps [sta::total_negative_slack_cmd $delay]] [sta::endpoint_violation_count $delay]]
}

log_time slack $start

# worst paths, one per endpoint
set start [clock milliseconds]
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::env(FLAT_PATHS) \
                      -endpoint_path_count 1 -sort_by_slack] {
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $side]
      lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    }
    puts $summary [format "path %s %.1f %s %s %s %s" $check [get_property $path_end slack] {*}$clocks \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold_paths.rpt

log_time "path reports" $start

if {$mode ne "func"} {
  puts $summary end
  close $summary
  puts "FLAT TIMING: $mode $corner done"
  exit 0
}

# port registers
# The flops that the MAC inputs reach first: the tile's input stage and the
# top's in-frame flag. Their clock arrival is read without derate.
set start [clock milliseconds]
set ports [open $out/port_registers.txt w]
puts $ports "mode $mode"
puts $ports "corner $corner"
puts $ports "parasitics [expr {$::env(FLAT_NO_SPEF) eq "1" ? "none" : "spef"}]"
foreach {check delay} {setup max hold min} {
  set path_end [lindex [find_timing_paths -from [get_ports mac*] -path_delay $delay -group_path_count 1] 0]
  if {$path_end eq ""} {
    fail "no $check path from the MAC inputs"
  }
  puts $ports [format "mac_input %s %.1f" $check [get_property $path_end slack]]
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name [$pin instance]] $pin
}

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
sta::worst_slack_cmd max

proc clock_latency {pin delay} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
  if {$path eq "NULL" || ![regexp { clk_core \^ \(clock prop\)} [$path tag]]} {
    fail "no propagated clk_core rise at [get_full_name $pin]"
  }
  return [ps [$path arrival]]
}

# All registers on clk_core, for comparison with the port registers
set sums {top 0.0 tile 0.0}
set counts {top 0 tile 0}
dict for {name pin} $registers {
  if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} {
    continue
  }
  set level [expr {[string match u_tile_* $name] ? "tile" : "top"}]
  dict incr counts $level
  dict set sums $level [expr {[dict get $sums $level] + [clock_latency $pin max]}]
}
foreach level {top tile} {
  set count [dict get $counts $level]
  if {$count == 0} {
    fail "no $level register on clk_core"
  }
  puts $ports [format "all_registers %s %d %.1f" $level $count [expr {[dict get $sums $level] / $count}]]
}

for {set port 0} {$port < [llength $tiles]} {incr port} {
  set inputs [get_ports mac${port}_*]
  if {![llength $inputs]} {
    fail "no inputs mac${port}_*"
  }
  set seen {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    set instance [$endpoint instance]
    set name [get_full_name $instance]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $registers $name]} {
      set pin [dict get $registers $name]
      if {[string match u_tile_${port}/* $name]} {
        set level tile
      } elseif {[string match u_tile_* $name]} {
        fail "mac${port}_* reaches $name in another tile"
      } else {
        set level top
      }
      puts $ports [format "register %d %s %s %s %s" $port $level [clock_latency $pin max] [clock_latency $pin min] $name]
    } elseif {[get_property $endpoint direction] eq "output"} {
      # an input buffer with nothing behind it (unused tuser bits)
      continue
    } else {
      set gate 0
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $input is_clock]} {
          set gate 1
        }
      }
      if {!$gate} {
        fail "mac${port}_* reaches [get_full_name $endpoint], which is neither a register nor a clock gate"
      }
      puts $ports "clock_gate $port $name"
    }
  }
}
puts $ports end
close $ports
log_time "port registers" $start

puts $summary end
close $summary
puts "FLAT TIMING: $mode $corner done"
