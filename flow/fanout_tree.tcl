# Buffer tree of a high-fanout net, built by location

proc tree_center {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits the loads at the median of the longer side of their box until no
# group has more than limit loads
proc tree_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [tree_groups [lrange $sorted $half end] $limit]]
}

# The input buffer of a port, if the port drives only that
proc tree_port_buffer {bterm} {
  set loads [list]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

proc tree_root {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_buffer [tree_port_buffer $bterm]
  if {$port_buffer eq ""} {
    return [$bterm getNet]
  }
  return [[$port_buffer findITerm Y] getNet]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Replaces the buffers below a port's input buffer by a tree of leaf groups of
# at most leaf_fanout loads and upper levels of at most fanout buffers each,
# fed by a trunk with a repeater every step_um from the port.
# Returns the number of buffers in the new tree.
proc build_fanout_tree {port leaf_fanout fanout buffer_name step_um} {
  set step [expr {int($step_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail fanout_tree "no port $port"
  }
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    flow_fail fanout_tree "no cell $buffer_name"
  }

  # The port's own input buffer stays beside the pin and drives the tree
  set port_buffer [tree_port_buffer $bterm]
  if {$port_buffer ne ""} {
    $port_buffer swapMaster $buffer_master
  }
  set root [tree_root $port]

  # Existing buffers and the loads behind them
  set loads [list]
  set old_buffers [list]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
          flow_fail fanout_tree "$port reaches an inverter ([$inst getName]), which the tree does not rebuild"
        }
        if {[string match BUF* $master]} {
          lappend old_buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }

  set items [list]
  foreach iterm $loads {
    lappend items [concat [list $iterm] [iterm_location $iterm]]
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
  }

  # Levels from the loads upwards
  set level 0
  set limit $leaf_fanout
  set created 0
  while {[llength $items] > $fanout || $level == 0} {
    set upper [list]
    set index 0
    foreach group [tree_groups $items $limit] {
      set name [format "%s_tree_%d_%d" $port $level $index]
      set inst [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block $name]
      lassign [tree_center $group] x y
      $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend upper [list [$inst findITerm A] $x $y]
      incr index
      incr created
    }
    set items $upper
    set limit $fanout
    incr level
  }
  # Trunk from the port to the top level, with a repeater every step
  set driver [expr {$port_buffer ne "" ? [$port_buffer findITerm Y] : ""}]
  if {$driver ne ""} {
    lassign [iterm_location $driver] x y
  } else {
    lassign [tree_center $items] x y
  }
  set sorted [list]
  foreach item $items {
    lappend sorted [concat $item [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]]
  }
  set net $root
  set index 0
  foreach item [lsort -integer -index 3 $sorted] {
    lassign $item iterm target_x target_y
    while {abs($target_x - $x) + abs($target_y - $y) > $step} {
      set distance [expr {double(abs($target_x - $x) + abs($target_y - $y))}]
      set x [expr {int($x + ($target_x - $x) * $step / $distance)}]
      set y [expr {int($y + ($target_y - $y) * $step / $distance)}]
      set name [format "%s_tree_trunk_%d" $port $index]
      set inst [odb::dbInst_create $block $buffer_master $name]
      set trunk_net [odb::dbNet_create $block $name]
      $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $trunk_net
      set net $trunk_net
      incr index
      incr created
    }
    $iterm connect $net
  }
  puts [format "fanout tree of %s: %d loads, %d buffers removed, %d buffers in %d levels and %d trunk repeaters below %s" \
    $port [llength $loads] [llength $old_buffers] $created $level $index [$root getName]]
  return $created
}

# Worst slew at the loads and buffers of a port's tree, in ps
proc tree_worst_slew {port} {
  set worst 0.0
  set root [[tree_root $port] getName]
  foreach pin [get_pins -of_objects [concat [get_nets $root] [get_nets -quiet ${port}_tree_*]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
