# Clock tree along the strip, then setup and hold repair at SS and FF
source $::env(FLOW_DIR)/common.tcl

read_db $build/6_scan.odb
read_libraries {ss ff}
read_constraints
set_layers
set_cell_policy

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on
# M4 to M6 and mostly on M5, which has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Clock gates sit where placement left them, mostly at the strip's inner edge
# beside the register decode, while their registers spread along the strip.
# Each gate moves to the centre of its registers, so that its subtree starts
# in the middle of its sinks and not at one end (run r4: 219 ps of skew).
proc centre_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "ICG*" [$master getName]] || [$inst isFixed]} {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} {
      continue
    }
    set xs 0
    set ys 0
    set n 0
    foreach sink [$out getITerms] {
      if {[$sink getInst] eq $inst} {
        continue
      }
      set box [[$sink getInst] getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr n
    }
    if {$n == 0} {
      continue
    }
    $inst setLocation [expr {$xs / $n - [$master getWidth] / 2}] [expr {$ys / $n - [$master getHeight] / 2}]
    incr moved
  }
  puts "centre_clock_gates: $moved clock gates moved to the centre of their registers"
  detailed_placement
}
centre_clock_gates
estimate_parasitics -placement

# Tree
# Dummy loads are left out, because CTS-0118 stops the tree when it looks up
# INVx2_ASAP7_75t_L for them with two corners loaded
set_dont_use $::env(SLVT_CELLS)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
repair_clock_nets

# Clock pin buffer
# The tree's root buffer sits in the middle of the strip, 86 um of wire from
# the clock pin. Behind that wire's resistance the top's clock gate sees 8 of
# its 20 fF, but the Liberty view puts all 20 fF on the pin, so the view had
# the tile's clock 6 ps late at FF and the top read hold at the tile outputs
# about 8 ps better than flat timing did (r32). A buffer at the pin leaves
# the top only a short net to drive, which the view models as it is.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set port_net [$clock_port getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
  clkbuf_pin_$::env(CLOCK_PORT)]
set tree_net [odb::dbNet_create $block clkbuf_pin_$::env(CLOCK_PORT)_net]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $tree_net
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set master [$pin_buffer getMaster]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
$pin_buffer setLocation $x $y
$pin_buffer setPlacementStatus PLACED
puts [format "clock pin buffer %s at (%.2f, %.2f)" [$pin_buffer getName] [microns $x] [microns $y]]
detailed_placement

estimate_parasitics -placement

# The builder clusters sinks only on nets of more than about 200, and on a
# smaller gated net it stops at 15 sinks a leaf however far apart they lie.
# The request registers' gate (41 sinks from 56 to 194 um) got one leaf
# buffer that drove four address registers 100 um away, at 91 ps of slew at
# TT (run r13). A leaf whose slowest clock pin is over CTS_LEAF_SLEW at SS is
# therefore split along the strip, and the half farther from its buffer gets
# a copy of that buffer at its centre, driven by the same net, so that every
# register keeps the same number of buffers.
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set copies 0
  for {set round 0} {$round < 3} {incr round} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] > $limit} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
    }
    if {[dict size $nets] == 0} {
      break
    }

    dict for {name net} $nets {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set buffer [get_cells -of_objects $driver]
      set master [get_property $buffer ref_name]
      if {![string match BUF* $master]} {
        puts "split_slow_clock_leaves: $name is driven by $master and is left as it is"
        continue
      }
      set feed [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y

      set loads {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin $x $y]
      }
      set loads [lsort -real -index 1 $loads]
      set half [expr {[llength $loads] / 2}]
      set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
      set best -1
      foreach part $parts {
        set x_sum 0
        set y_sum 0
        foreach load $part {
          set x_sum [expr {$x_sum + [lindex $load 1]}]
          set y_sum [expr {$y_sum + [lindex $load 2]}]
        }
        set x [expr {$x_sum / [llength $part]}]
        set y [expr {$y_sum / [llength $part]}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $best} {
          set best $distance
          set moved $part
          set centre [list $x $y]
        }
      }

      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] clksplit_$copies]
      set copy_net [odb::dbNet_create $block clksplit_net_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [sta::sta_to_db_net $feed]
      [$copy findITerm Y] connect $copy_net
      foreach load $moved {
        set iterm [sta::sta_to_db_pin [lindex $load 0]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
      $copy setPlacementStatus PLACED
      puts [format "split_slow_clock_leaves: %d of %d sinks of %s to %s at (%.1f, %.1f)" [llength $moved] \
        [llength $loads] $name [$copy getName] [microns [lindex $centre 0]] [microns [lindex $centre 1]]]
      incr copies
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "split_slow_clock_leaves: $copies buffer copies"
}
split_slow_clock_leaves $::env(CTS_LEAF_SLEW)

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Port budgets count from the mean arrival at the registers, so the SDC is
# read again once the tree is built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_cts_tree

# Repair
repair_design
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement

# Hold buffers stay LVT, so that SLVT goes only where setup needs it
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy

detailed_placement
optimize_mirroring_apart 7_cts
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constrained
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
report_clock_skew -digits 1
report_stage 7_cts
write_db $build/7_cts.odb
