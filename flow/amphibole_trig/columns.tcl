# Tile output nets and the outer columns' clocks, for the top's tree and
# routing stages

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc protect_tile_outputs {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $nets] == 0} {
    flow_fail tiles "no tile output nets found"
  }
  set_dont_touch [get_nets $nets]
  puts "tile outputs: [llength $nets] nets kept free of buffers"
}

proc pin_arrival {name} {
  set pin [get_pins $name]
  set times [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]]
  return [sta::time_sta_ui [lindex $times 0]]
}

# Registers clocked through a clock net, counted down through the tree's
# buffers and gates, the columns' own drivers aside
proc registers_below {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_column_* [$inst getName]]} {
        continue
      }
      if {[string match SDF* $master]} {
        incr count
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $count
}

# The nets above a leaf buffer that clock every register below the highest
# of them, from the leaf's input net upwards. A column driver on such a net
# delays the whole spine alike. Taken on a net below the tree's first split,
# its load delayed only that half: in r22's ECO the left driver moved onto
# clknet_1_1_0_clk_core_regs after the hold repair, and every register below
# it came about 11 ps later at FF, which took the repair's hold margin at the
# scan and clamped inputs there and 15 ps of setup from the merger's loop.
proc trunk_nets {leaf} {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < 24} {incr level} {
    set source [net_driver $net]
    if {$source eq ""} {
      break
    }
    lappend nets [list $net [registers_below $net]]
    if {[$source findITerm A] eq "NULL"} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  set all [tcl::mathfunc::max {*}[lmap entry $nets {lindex $entry 1}]]
  return [lmap entry [lsearch -all -inline -index 1 -integer $nets $all] {lindex $entry 0}]
}

proc nearest_leaf {x y} {
  set leaf ""
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*clk_core_regs [$inst getName]]} {
      continue
    }
    lassign [center $inst] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $inst
      set best $distance
    }
  }
  return $leaf
}

# Each column's driver at the spine's edge takes its input from the trunk net
# whose arrival, plus the column path's own delay as the present parasitics
# give it, comes nearest the target (ps, first corner).
proc tap_column_clocks {target} {
  set block [ord::get_db_block]
  set changed 0
  foreach side {left right} {
    set driver [$block findInst clkbuf_column_${side}_edge]
    set buffer [$block findInst clkbuf_column_$side]
    if {$driver eq "NULL" || $buffer eq "NULL"} {
      flow_fail columns "no column clock on the $side"
    }
    set flop ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set flop [$iterm getInst]
        break
      }
    }
    if {$flop eq ""} {
      flow_fail columns "the $side column clock drives no register"
    }
    set tap_net [[$driver findITerm A] getNet]
    set path [expr {[pin_arrival [$flop getName]/CLK] - [pin_arrival [[net_driver $tap_net] getName]/Y]}]

    set leaf [nearest_leaf {*}[center $driver]]
    if {$leaf eq ""} {
      flow_fail columns "no leaf buffer of the register tree near the $side column"
    }
    set chosen ""
    set chosen_error 0
    foreach net [trunk_nets $leaf] {
      set error [expr {abs([pin_arrival [[net_driver $net] getName]/Y] + $path - $target)}]
      if {$chosen eq "" || $error < $chosen_error} {
        set chosen $net
        set chosen_error $error
      }
    }
    if {$chosen ne $tap_net} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $chosen
      incr changed
    }
    puts [format "outer columns: %s column path %.1f ps, tapped at %s (was %s), %.1f ps from the target of %.1f ps" \
      $side $path [$chosen getName] [$tap_net getName] $chosen_error $target]
  }
  return $changed
}

# Buffers that hold repair puts between a tile output and its clamp move to
# the clamp's output, so the clamp stays the first cell on VDD. Repair
# ignores set_dont_touch on these nets, since it buffers in front of the
# load. The chain keeps its delay on the same path.
proc move_tile_output_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  set chains 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set tile_net [$iterm getNet]
      set chain {}
      set net $tile_net
      while {1} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]]} {
          break
        }
        lappend chain [$load getInst]
        set net [[[$load getInst] findITerm Y] getNet]
      }
      if {[llength $chain] == 0} {
        continue
      }
      if {[llength $loads] != 1} {
        flow_fail tiles "[$tile_net getName] fans out behind its hold buffers"
      }
      set clamp_pin [lindex $loads 0]
      set clamp [$clamp_pin getInst]
      set clamp_net [[$clamp findITerm Y] getNet]
      if {$clamp_net eq "NULL"} {
        continue
      }
      set chain_in [[lindex $chain 0] findITerm A]
      set chain_out_net $net

      $clamp_pin disconnect
      $clamp_pin connect $tile_net
      foreach load [$clamp_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $chain_out_net
        }
      }
      foreach bterm [$clamp_net getBTerms] {
        flow_fail tiles "clamp [$clamp getName] drives the port [$bterm getName]"
      }
      $chain_in disconnect
      $chain_in connect $clamp_net
      incr moved [llength $chain]
      incr chains
    }
  }
  puts "tile outputs: $moved hold buffers on $chains nets moved behind their clamps"
}

# Clamps sit at their tile's pins, as the floorplan plans them. No buffer may
# sit between a tile output and its clamp, and the tile's output budget allows
# 10 um of wire there, but the placer draws a clamp towards its loads: the
# scan outputs' clamps went to the top's scan pins, and tile 4's scan_out[3]
# had 129 um of unbuffered wire with 352 ps of slew at its clamp (r11, r15).
# Each clamp farther than the limit (um, pin to cell centre) moves onto its
# pin, and the next legalization puts it on the nearest free site; its output
# net may then be buffered.
proc place_clamps_at_tile_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      if {[llength $loads] != 1} {
        flow_fail tiles "[[$iterm getNet] getName] has [llength $loads] loads, not one clamp"
      }
      set clamp [[lindex $loads 0] getInst]
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      lassign [center $clamp] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set worst [expr {max($worst, $distance)}]
      if {$distance <= $limit} {
        continue
      }
      set box [$clamp getBBox]
      $clamp setLocation [expr {$pin_x - [$box getDX] / 2}] [expr {$pin_y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts [format "tile outputs: %d clamps moved onto their pins, the farthest was %.1f um away" $moved $worst]
}

# Mean clock arrival (ps) at each corner over the given clock pins
proc clock_arrivals {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set arrivals {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
    dict set arrivals $corner [sta::time_sta_ui $time]
  }
  return $arrivals
}

proc mean_arrivals {pins} {
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend times $corner $time
    }
  }
  return [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The tile's clock insertion (ps) to its MAC registers at a corner, from its views
proc tile_insertion {corner} {
  set file $::env(TILE_INSERTION_[string toupper $corner])
  set time ""
  if {[file readable $file]} {
    set channel [open $file]
    set time [string trim [read $channel]]
    close $channel
  }
  if {![string is double -strict $time]} {
    flow_fail columns "no clock insertion of the tile at $corner in $file"
  }
  return $time
}

# Mean arrival (ps) of the tiles' MAC registers at each corner: the tile
# pins' arrival plus the tile's own insertion
proc tile_register_arrivals {} {
  set tile_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {[[[$pin instance] cell] name] eq $::env(TILE_MASTER)} {
      lappend tile_pins [get_full_name $pin]
    }
  }
  if {[llength $tile_pins] == 0} {
    flow_fail columns "no tile clock pins on clk_core"
  }
  return [dict map {corner time} [mean_arrivals $tile_pins] {expr {$time + [tile_insertion $corner]}}]
}
