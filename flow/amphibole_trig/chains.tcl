# Scan chain order by clock tree, for the top's tree stage

# Stitching by location runs before the tree, so consecutive flops of a chain
# often hang on different leaf buffers, and a QN to SI net with no logic then
# meets the skew between two branches that part near the root (r22: 680 of the
# top's scan inputs under 15 ps of hold at FF, 649 of them across leaves).
# Once the tree stands, each chain keeps its flops but takes them in the
# tree's depth-first order, so that neighbours share a leaf buffer and a
# crossing between leaves mostly joins two siblings. Among siblings the branch
# whose flops see the clock later comes first, so that a crossing launches
# late and captures early.

proc clock_source {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [net_driver [$iterm getNet]]
    }
  }
  return ""
}

# Clock arrival (ps) at a pin, of its first clock at the first corner
proc pin_clock_arrival {name} {
  set pin [get_pins $name]
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $clocks] == 0} {
    flow_fail chains "no clock arrives at $name"
  }
  return [sta::time_sta_ui [lindex [dict values [lindex [dict values $clocks] 0]] 0]]
}

# The flops of a chain in order, from its port buffer to its last flop
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set start [$block findInst scan_input_$chain]
  if {$start eq "NULL"} {
    flow_fail chains "no port buffer scan_input_$chain"
  }
  set flops {}
  set net [[$start findITerm Y] getNet]
  while {1} {
    set next ""
    set pending [list $net]
    set seen 0
    while {[llength $pending] && $next eq "" && $seen < 16} {
      set pending [lassign $pending current]
      incr seen
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
          lappend ::chain_buffers $inst
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {$next in $flops} {
      flow_fail chains "chain $chain loops at [$next getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      flow_fail chains "[$next getName] in chain $chain has no QN net"
    }
  }
  return $flops
}

proc chain_length {flops} {
  set length 0
  set previous ""
  foreach inst $flops {
    lassign [center $inst] x y
    if {$previous ne ""} {
      lassign $previous x0 y0
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set previous [list $x $y]
  }
  return [microns $length]
}

# A long jump between neighbours loads the launching flop's QN, which also
# drives its functional fan-out: in a first try on r22's tree stage, the
# merger's next_time[266] drove 270 um of chain wire to the left column and
# its loop path read -186 ps at SS until repair buffered the net. Each jump
# longer than the limit (um) gets a buffer of its own beside the launching
# flop.
proc buffer_long_jumps {order limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail chains "no cell $master_name"
  }
  set added 0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    lassign [center $previous] x0 y0
    lassign [center $inst] x1 y1
    if {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] <= $limit} {
      continue
    }
    set name chain_jump_[$previous getName]
    set buffer [odb::dbInst_create $block $master [string map {\\ {} [ _ ] _} $name]]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    # The net takes a name of its own: named like its buffer, it lost its
    # parasitics in SPEF readers and stopped sign-off's netlist reader (r26)
    set net [odb::dbNet_create $block [string map {chain_jump_ chain_jump_net_} [$buffer getName]]]
    [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    incr added
  }
  return $added
}

proc order_chains_by_tree {chains first_stage_patterns jump_limit jump_buffer} {
  set ::chain_buffers {}
  set before 0.0
  set after 0.0
  foreach chain $chains {
    set flops [chain_flops $chain]
    if {[llength $flops] == 0} {
      flow_fail chains "chain $chain has no flops"
    }
    set before [expr {$before + [chain_length $flops]}]
    sta::worst_slack_cmd max

    # Tree above each flop, and the mean clock arrival at the flops below
    # each clock node
    set children [dict create]
    set leaves [dict create]
    set sum [dict create]
    set count [dict create]
    set roots {}
    foreach inst $flops {
      set node [clock_source $inst]
      if {$node eq ""} {
        flow_fail chains "[$inst getName] in chain $chain has no clock driver"
      }
      dict lappend leaves $node $inst
      set arrival [pin_clock_arrival [$inst getName]/CLK]
      set child ""
      for {set depth 0} {$node ne "" && $depth < 64} {incr depth} {
        dict incr count $node
        dict set sum $node [expr {([dict exists $sum $node] ? [dict get $sum $node] : 0.0) + $arrival}]
        if {$child ne "" && !([dict exists $children $node] && $child in [dict get $children $node])} {
          dict lappend children $node $child
        }
        set child $node
        set node [clock_source $node]
      }
      if {$child ni $roots} {
        lappend roots $child
      }
    }

    # Depth first, later branches first, flops of a leaf in their old order
    set order {}
    set stack {}
    foreach root $roots {
      lappend stack $root
    }
    while {[llength $stack]} {
      set node [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $leaves $node]} {
        lappend order {*}[dict get $leaves $node]
      }
      if {[dict exists $children $node]} {
        set ranked {}
        foreach child [dict get $children $node] {
          lappend ranked [list $child [expr {[dict get $sum $child] / [dict get $count $child]}]]
        }
        # The stack pops the last, so the earliest child goes in first
        foreach entry [lsort -real -increasing -index 1 $ranked] {
          lappend stack [lindex $entry 0]
        }
      }
    }
    if {[llength $order] != [llength $flops]} {
      flow_fail chains "chain $chain: [llength $order] flops ordered of [llength $flops]"
    }

    # A synchronizer's first stage must not drive a scan output
    foreach pattern $first_stage_patterns {
      if {[string match $pattern [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        break
      }
    }

    # Each flop's SI moves to the QN net of the flop before it, and the last
    # QN net takes over the scan output's connection
    set block [ord::get_db_block]
    set in_net [[[$block findInst scan_input_$chain] findITerm Y] getNet]
    set old_last [[lindex $flops end] findITerm QN]
    set sources [list $in_net]
    foreach inst [lrange $order 0 end-1] {
      lappend sources [[$inst findITerm QN] getNet]
    }
    foreach inst $order source $sources {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
      }
    }
    set last_net [[[lindex $order end] findITerm QN] getNet]
    if {[lindex $order end] ne [lindex $flops end]} {
      # Only the scan output's own load follows the last flop
      foreach iterm [scan_output_loads $chain [$old_last getNet]] {
        $iterm disconnect
        $iterm connect $last_net
      }
    }
    set after [expr {$after + [chain_length $order]}]
    set jumps [buffer_long_jumps $order $jump_limit $jump_buffer]
    puts [format "chains: chain %d, %d flops under %d clock drivers, %d jumps over %s um buffered, last %s" $chain \
      [llength $order] [dict size $leaves] $jumps $jump_limit [[lindex $order end] getName]]
  }
  puts [format "chains: %.0f um of chain wire before, %.0f um after (Manhattan between cell centres)" $before $after]

  # Buffers that repair put on the old QN to SI nets and that now drive nothing,
  # removed in name order. Sorted as object handles, which spell pointers, they
  # were removed in an order that changed between runs, and the buffers and nets
  # that repair made later took the freed database ids in another order (r33).
  set removed 0
  set block [ord::get_db_block]
  set buffers [lmap name [lsort -unique [lmap inst $::chain_buffers {$inst getName}]] {$block findInst $name}]
  for {set changed 1} {$changed} {} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1)} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  puts "chains: $removed buffers left without a load removed"
}

# The input pins on a chain's last QN net that lead to its scan output port,
# directly, through a buffer or through the RTL's gate. A buffer's input is
# taken only where every load of the buffer leads to the port; where the
# buffer also drives logic, the pin behind it that leads to the port is taken
# instead, so that the logic stays on the flop that it reads. In r25 the
# chain of port 4's in_bitmap[11] ended through a placement buffer that also
# drove an OAI21 of slot_bitmap[47] and [65]; the buffer's input moved to the
# new last flop, port 5's slot_age[15], with the OAI21 behind it, and
# sign-off's equivalence check found the two registers' next states changed.
proc scan_output_loads {chain net} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    flow_fail chains "no port scan_out\[$chain\]"
  }
  set port_net [$port getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [port_path_pin $iterm $port_net 0]
    if {$pin ne ""} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    flow_fail chains "the last flop of chain $chain does not reach scan_out\[$chain\]"
  }
  return $found
}

# The pin to move for a load that leads to the scan output's net: the load
# itself where all that its cell drives leads there, else the pin further on
# that does; "" where the load does not lead there within 8 cells
proc port_path_pin {iterm port_net depth} {
  if {$depth >= 8} {
    return ""
  }
  set inst [$iterm getInst]
  set through [regexp {^(BUF|AND|HB)} [[$inst getMaster] getName]]
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set out_net [$out getNet]
    if {$out_net eq $port_net} {
      return $iterm
    }
    if {!$through} {
      continue
    }
    set leading {}
    set others [llength [$out_net getBTerms]]
    foreach load [$out_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [port_path_pin $load $port_net [expr {$depth + 1}]]
      if {$pin ne ""} {
        lappend leading $pin
      } else {
        incr others
      }
    }
    if {[llength $leading] == 0} {
      continue
    }
    if {$others == 0} {
      return $iterm
    }
    return [lindex $leading 0]
  }
  return ""
}

# Each input pin's source through buffers (the driving cell's pin, or a
# port), for the pins that the chains must leave alone: every input but SI,
# SE and clocks, of every cell but buffers and the cells that lead to a scan
# output port (the RTL's gates and their buffers)
proc functional_sources {} {
  set block [ord::get_db_block]
  set scan_out_cells [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$depth < 8 && [regexp {^(BUF|AND|HB)} [[$inst getMaster] getName]]} {
          dict set scan_out_cells $inst 1
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [list [$input getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB|TAP|FILL|DECAP)} [[$inst getMaster] getName]] || [dict exists $scan_out_cells $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$name in {SI SE CLK} || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        continue
      }
      dict set sources "[$inst getName]/$name" [buffered_source $net]
    }
  }
  return $sources
}

proc buffered_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return "port [[lindex $bterms 0] getName]"
      }
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a loop of buffers"
}

# Fails where a pin of the logic reads another source than it did before
proc check_functional_sources {before} {
  set after [functional_sources]
  set changed 0
  dict for {pin source} $before {
    if {![dict exists $after $pin]} {
      flow_fail chains "$pin is gone since the chains were ordered"
    }
    if {[dict get $after $pin] ne $source} {
      puts "chains: $pin read $source and now reads [dict get $after $pin]"
      incr changed
    }
  }
  if {$changed} {
    flow_fail chains "$changed pins of the logic changed their source when the chains were ordered"
  }
  puts "chains: the [dict size $before] logic pins read the same sources as before"
}
