# Libraries, constraints and reports shared by the OpenROAD stages

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/supplies.tcl

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc scan_twin {master} {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}${drive}_$flavour]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [env_list EXTRA_LEFS]] {
    read_lef $lef
  }
}

# SS for setup and repair, FF for hold where a stage asks for it
proc read_libraries {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(LIBS_$upper) [env_list EXTRA_LIBS_$upper]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc_checked $sdc
  }

  set derate $::env(OCV_DERATE)
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind [expr {1.0 - $derate}]
    set_timing_derate -late $kind [expr {1.0 + $derate}]
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Needs the tracks, so the floorplan calls it once they are made
proc set_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc set_cell_policy {} {
  set_dont_use $::env(PLACE_DONT_USE)

  # Pin access padding
  set padding [env_list PLACE_PAD_MASTERS]
  if {[llength $padding] > 0} {
    set_placement_padding -masters $padding -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc count_cells {} {
  set cells 0
  set slvt 0
  set flops 0
  set scan 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan
    }
  }
  return [list $cells $slvt $flops $scan $area]
}

# Summary table of the worst setup paths: start, end, slack and cell levels
proc report_worst_paths {count} {
  puts [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set data {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![sta::is_clock $pin]} {
        lappend data $pin
      }
    }
    set first [lindex $data 0]
    if {[$first is_top_level_port]} {
      set start [get_full_name $first]
    } else {
      set start [get_full_name [$first instance]]
    }
    set levels 0
    foreach pin [lrange $data 1 end] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr levels
      }
    }
    set end [get_full_name [lindex $data end]]
    puts [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] $levels $start $end]
  }
}

proc report_stage {stage} {
  set report $::env(BUILD_DIR)/$stage.rpt
  lassign [count_cells] cells slvt flops scan area
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set summary [list "stage $stage"]
  lappend summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
  lappend summary [format "cells %d, flops %d (scan %d), SLVT %d (%.1f%%), cell area %.1f um2" \
    $cells $flops $scan $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] $area]

  # Utilization of the rows, taps included and macros aside
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$row_area > 0} {
    lappend summary [format "row utilization %.1f%% (%.1f of %.1f um2)" [expr {100.0 * $used / $row_area}] $used $row_area]
  }
  foreach scene [get_scenes] {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    }
    lappend summary "corner $scene: worst setup slack [lindex $slacks 0], worst hold slack [lindex $slacks 1]"
  }

  set file [open $report w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]

  foreach command {
    report_design_area
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
  } {
    tee -file $report -append $command
  }
  foreach command {
    {report_worst_paths 20}
    {report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -digits 1}
    report_cell_usage
  } {
    tee -file $report -append -quiet $command
  }
}

# optimize_mirroring, run in the session that built a placement, flipped a
# buffer in some runs and not in others from byte-equal placements (r33 at
# the top, r35 in the tile), while every session that read the placement
# from its file flipped the same cells. It therefore runs in a session of its
# own on the legalized database, and the cells that it flips there are
# flipped here, at the location that it gave them, since a new orientation
# alone moves a cell's origin by its width.
proc optimize_mirroring_apart {stage} {
  set ::env(MIRROR_INPUT) $::env(BUILD_DIR)/${stage}_legal.odb
  set ::env(MIRROR_OUTPUT) $::env(BUILD_DIR)/${stage}.mirrored
  write_db $::env(MIRROR_INPUT)
  if {[catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/mirror.tcl >@ stdout 2>@ stderr}]} {
    flow_fail mirroring "the mirroring session failed"
  }
  set block [ord::get_db_block]
  set channel [open $::env(MIRROR_OUTPUT)]
  set flipped 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_fail mirroring "no cell $name to flip"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr flipped
  }
  close $channel
  puts "mirroring: $flipped cells flipped as the mirroring session chose"
}

# Early clock-to-output in a fast Liberty view
# write_timing_model takes every output's arc from the late path, on which
# each cell pin has its largest capacitance. At FF a tile output's early path
# is 5 to 8 ps shorter (r35), and a level above that read hold from the view
# read the outputs that much late. The view's clock-to-output tables move by
# each output's early-late difference, measured without derate, which the
# session keeps afterwards. This holds where one register drives an output,
# as at every tile output. An output that changes through paths from several
# startpoints (the top's mgmt_req_tready: -59 ps) would take the early path
# of another arc, so a difference beyond 50 ps stops the view.
proc early_clock_to_output {file} {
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
