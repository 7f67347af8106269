# Top clock tree, balanced against the tiles' insertion, then setup and hold
# repair at SS and FF
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/amphibole_trig/columns.tcl
source $::env(FLOW_DIR)/amphibole_trig/chains.tcl

read_db $build/6_scan.odb
read_libraries {ss ff}
read_constraints
set_layers
set_cell_policy

# Every output port leaves a port buffer. Global placement puts them in, but
# scan_out[35:32] leave the kit AND gates that the RTL instantiates, which
# kept their ports (sign-off's port_buffers, run r19), so each such gate now
# drives a port buffer of its own.
proc buffer_gate_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # Tie cells on constant outputs stay
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] != 1} {
      flow_fail ports "[$bterm getName] shares its net with other pins"
    }
    set inner [odb::dbNet_create $block port_gate_$added]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $master port_gate_buffer_$added]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    incr added
  }
  puts "ports: $added gates on output ports now drive a port buffer"
}

buffer_gate_outputs
place_clamps_at_tile_pins $::env(CLAMP_DISTANCE)
detailed_placement

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on
# M4 to M6 and mostly on M5, which has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Tile outputs
# No buffer may sit between a tile output and its clamp, since it would be
# on VDD with a floating input while VDD_PORT is off (run r9 had hold
# buffers on 267 of them).
protect_tile_outputs

# Setup repair on ideal clocks
# Stitching loads each register's QN with the next SI, which took setup
# from 2.5 ps after placement to -75.4 ps (run r9). Once the tree is built,
# repair did not finish a pass in 20 minutes, so it runs here, with a margin
# for the global route's wire (54 ps worse than this estimate in run r9).
repair_design
repair_timing -setup -setup_margin $::env(PRE_TREE_SETUP_MARGIN) -repair_tns $::env(PRE_TREE_TNS_END_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement
report_stage 7_cts_ideal

# Each clock gate moves to the centre of its sinks' clock pins. A tile gate
# then sits beside the tile's clock pin at the inner edge: taken to the centre
# of the tile's outline, it was legalized into the outer buffer column and
# its clock crossed the tile twice.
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
      set box [$sink getBBox]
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
# Tile clock gates
# Each tile's clock pin is driven by the RTL's gate for that tile, an ICGx1.
# In r25's flat timing its edge at the tile's clock pin was 231 to 239 ps at
# SS, the tile's first buffer then took 73 to 83 ps, and the tile's registers
# saw the clock about 34 ps later than the tile view's insertion (taken with
# an ideal edge) said: the in-frame flags, balanced to the view, read 60 to
# 67 ps before the mean of the port registers (make port-skew). The gates are
# sized up before they are placed and the tree is built. On r26's scan
# database the tile registers' arrival at this stage fell from 531.3 to
# 474.7 ps (pins plus the view's 286.1), with two delay buffers fewer in front
# of the register tree.
proc size_tile_gates {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail cts "no master $master_name for the tile clock gates"
  }
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    foreach load [[$gclk getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(TILE_MASTER)} {
        $inst swapMaster $master
        incr sized
        break
      }
    }
  }
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      incr tiles
    }
  }
  if {$sized != $tiles} {
    flow_fail cts "$sized tile clock gates found for $tiles tiles"
  }
  puts "tile gates: $sized clock gates of the tiles are now $master_name"
}
size_tile_gates $::env(TILE_GATE_CELL)
centre_clock_gates
estimate_parasitics -placement

# Outer columns
# The in-frame flags sit in the buffer columns beyond the stacks. As sinks of
# the register tree they stretch it across the whole die, and its branches
# then spread the spine's registers over 270 ps (run r5, with -387 ps of
# setup). Their clock pins leave the tree while it is built, and each column
# is then clocked by a buffer of its own, fed from the input of the leaf
# buffer nearest the column at the spine's edge.
set block [ord::get_db_block]
set stack_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set box [$inst getBBox]
    lappend stack_edges [$box xMin] [$box xMax]
  }
}
set stack_edges [lsort -integer -unique $stack_edges]
lassign $stack_edges left_outer left_inner right_inner right_outer
set column_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match SDF* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  if {$x < $left_outer} {
    dict lappend column_flops left $inst
  } elseif {$x > $right_outer} {
    dict lappend column_flops right $inst
  } else {
    continue
  }
  $clock_pin disconnect
}
dict for {side flops} $column_flops {
  puts "outer columns: [llength $flops] registers on the $side"
}

# Tree
# Dummy loads are left out, because CTS-0118 stops the tree when it looks up
# INVx2_ASAP7_75t_L for them with two corners loaded
set_dont_use $::env(SLVT_CELLS)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Column clocks
# A BUFx24 at the spine's edge drives the wire across the tile to a BUFx12 in
# the column, and its input is then moved to the tree level that suits it.
set column_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
dict for {side flops} $column_flops {
  set xs 0
  set ys 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  set column_x [expr {$xs / [llength $flops]}]
  set column_y [expr {$ys / [llength $flops]}]
  set edge_x [expr {$side eq "left" ? $left_inner : $right_inner}]

  set tap ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*clk_core_regs [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $edge_x) + abs($y - $column_y)}]
    if {$tap eq "" || $distance < $best} {
      set tap $inst
      set best $distance
    }
  }
  if {$tap eq ""} {
    flow_fail cts "no leaf buffer of the register tree to feed the $side column"
  }
  lassign [center $tap] tap_x tap_y

  set driver [odb::dbInst_create $block $driver_master clkbuf_column_${side}_edge]
  $driver setLocation $tap_x $tap_y
  $driver setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $column_master clkbuf_column_$side]
  $buffer setLocation [expr {$column_x - [$column_master getWidth] / 2}] $column_y
  $buffer setPlacementStatus PLACED
  set wire_net [odb::dbNet_create $block clk_column_${side}_wire]
  $wire_net setSigType CLOCK
  [$driver findITerm Y] connect $wire_net
  [$buffer findITerm A] connect $wire_net
  set column_net [odb::dbNet_create $block clk_column_$side]
  $column_net setSigType CLOCK
  [$buffer findITerm Y] connect $column_net
  foreach inst $flops {
    [$inst findITerm CLK] connect $column_net
  }
  [$driver findITerm A] connect [[$tap findITerm A] getNet]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Balance against the tiles
# The tree builder takes each tile's clock pin as a sink with the view's
# insertion delay, but its delay chain in front of the register tree came out
# several times too long (126 buffers and 3 ns against a view that asked for
# 690 ps). Buffers of the chain are removed until the spine's registers see
# the mean arrival of the tiles' registers: the pin's arrival plus the middle
# of the view's min and max clock tree paths.
proc view_insertion {liberty} {
  set text [read [open $liberty]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      flow_fail cts "$liberty has no $kind"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc tile_balance {insertion} {
  set tiles {}
  set spine {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set time [sta::time_sta_ui [dict get $corners [lindex [dict keys $corners] 0]]]
    if {[[[$pin instance] cell] name] eq $::env(TILE_MASTER)} {
      lappend tiles [expr {$time + $insertion}]
    } else {
      lappend spine $time
    }
  }
  if {[llength $tiles] == 0 || [llength $spine] == 0} {
    flow_fail cts "no tile clock pins or no spine registers on clk_core"
  }
  set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
  puts [format "tile balance: spine registers %.1f ps, tile registers %.1f ps (pins plus %.1f)" \
    $spine_mean $tile_mean $insertion]
  return [expr {$spine_mean - $tile_mean}]
}

set insertion [view_insertion [lindex $::env(EXTRA_LIBS_SS) 0]]
for {set round 0} {$round < 8} {incr round} {
  set late [tile_balance $insertion]
  if {$late < $::env(CTS_BALANCE_TOLERANCE)} {
    break
  }
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend chain [list [$inst getName] [lindex [regexp -inline {[0-9]+} [$inst getName]] 0]]
    }
  }
  if {[llength $chain] == 0} {
    puts "tile balance: no delay buffers left to remove"
    break
  }
  # 30 ps a buffer is more than a BUFx12 in the chain takes, so a round
  # never overshoots
  set count [expr {max(1, min([llength $chain], int($late / 30.0)))}]
  set names {}
  foreach entry [lrange [lsort -integer -index 1 $chain] 0 [expr {$count - 1}]] {
    lappend names [lindex $entry 0]
  }
  puts "tile balance: removing $count of [llength $chain] delay buffers"
  remove_buffers {*}$names
  detailed_placement
  estimate_parasitics -placement
}
set late [tile_balance $insertion]

# Column taps
# The flags take MAC inputs beside the tiles' MAC registers, so each column is
# tapped for those registers' mean arrival at SS, and only once the chain in
# front of the spine has its final length, since the tiles' clock does not
# pass through it. The placement estimate of the column path read 60.7 ps
# slower than the extracted one in r22 (167.6 against 106.9 ps), which the
# ECO's tap and buffer size take up.
tap_column_clocks [lindex [dict values [tile_register_arrivals]] 0]
estimate_parasitics -placement

# Chain order
set chains {}
foreach {domain index} $::env(SCAN_CHAIN_MAP) {
  lappend chains $index
}
# Only scan connections change: every other pin of the logic must read the
# same source through buffers after the order as before it
set logic_sources [functional_sources]
order_chains_by_tree $chains $::env(SCAN_SYNC_FIRST_STAGES) $::env(CHAIN_JUMP_LIMIT) $::env(CHAIN_JUMP_BUFFER)
check_functional_sources $logic_sources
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
# Setup repair with the propagated tree had not finished one pass after 20
# minutes, even on the worst path alone (run r9), since every move updates the
# arrivals of the whole tree. The first pass leaves setup to the placement's
# repair and lists what remains.
detailed_placement
estimate_parasitics -placement

# Hold buffers stay LVT, so that SLVT goes only where setup needs it
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
move_tile_output_buffers
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy

# Clamps that repair drew off their pins go back before legalization
place_clamps_at_tile_pins $::env(CLAMP_DISTANCE)
detailed_placement

# Mirroring
optimize_mirroring_apart 7_cts
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constrained
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
report_clock_skew -digits 1
report_stage 7_cts
check_supply_rules [supply_rules]
write_db $build/7_cts.odb
