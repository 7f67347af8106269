# Scan stitching by location on the placed level
source $::env(FLOW_DIR)/common.tcl

read_db $build/5_place.odb
read_libraries {ss ff}
read_constraints
set_layers
set_cell_policy

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]

# Clock domain of a flop: its clock net traced back through clock gates and
# buffers to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by domain
set flops {}
set domains {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDF* $name]} {
    continue
  }
  if {![string match SDFH* $name]} {
    flow_fail scan "[$inst getName] ($name) is not a rising-edge scan flop"
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    flow_fail scan "[$inst getName] has no clock from a port"
  }
  dict lappend domains $domain $inst
  lappend flops $inst
}
puts "scan stitch: [llength $flops] flops on [dict keys $domains]"

# Chains by domain: SCAN_CHAIN_MAP pairs each domain with the indices of its
# scan_in and scan_out bits, and without it one domain gets SCAN_CHAINS chains
set chain_map [env_list SCAN_CHAIN_MAP]
if {[llength $chain_map] == 0} {
  if {[dict size $domains] != 1} {
    flow_fail scan "[dict size $domains] clock domains ([dict keys $domains]) and no SCAN_CHAIN_MAP"
  }
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_map [dict keys $domains] $chain
  }
}
set ports_of {}
foreach {domain index} $chain_map {
  dict lappend ports_of $domain $index
}
foreach domain [dict keys $domains] {
  if {![dict exists $ports_of $domain]} {
    flow_fail scan "domain $domain has [llength [dict get $domains $domain]] flops and no chain"
  }
}
foreach domain [dict keys $ports_of] {
  if {![dict exists $domains $domain]} {
    flow_fail scan "SCAN_CHAIN_MAP names $domain, which clocks no scan flop"
  }
}

# Chain bands
# Each chain takes a band of its domain's flops by height. It leaves the inner edge in
# the lower half of its band, runs to the outer edge, and comes back in the
# upper half, so both of its ends sit next to the scan pins.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set first_stages {}
foreach inst $flops {
  foreach pattern [env_list SCAN_SYNC_FIRST_STAGES] {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages among the flops"

set orders {}
foreach domain [dict keys $ports_of] {
  set indices [dict get $ports_of $domain]
  set chains [llength $indices]
  set by_height {}
  foreach inst [dict get $domains $domain] {
    lassign [center $inst] x y
    lappend by_height [list $inst $x $y]
  }
  set by_height [lsort -integer -index 2 $by_height]
  set per_chain [expr {int(ceil([llength $by_height] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }

    # A synchronizer's first stage must not drive a scan output
    if {[lindex $order end] in $first_stages} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    if {[lindex $order end] in $first_stages} {
      flow_fail scan "chain [lindex $indices $chain] still ends on the synchronizer stage [[lindex $order end] getName]"
    }
    dict set orders [lindex $indices $chain] $order
  }
}

# Port buffer beside a scan pin
proc port_buffer {name bterm} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set box [$bterm getBBox]
  $inst setLocation [expr {[$box xMin] - [$::buffer_master getWidth] - 2000}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitching
# SDFH has only QN, so the data inverts at every flop of a chain.
set length 0.0
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    flow_fail scan "chain $chain has no scan_in or scan_out port"
  }

  # scan_in drives nothing until now, so it gets its own port buffer
  set input_buffer [port_buffer scan_input_$chain $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$input_buffer findITerm Y] connect $net

  set previous $input_buffer
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
      $qn connect $net
    }
    lassign [center $previous] x0 y0
    lassign [center $inst] x1 y1
    set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    set previous $inst
  }

  # The RTL ties scan_out low, directly or through a buffer or gate. A tie cell on
  # the port goes and a port buffer takes its place. Otherwise the chain takes the
  # place of the tie at the driver's input.
  set out_net [$scan_out getNet]
  set driver ""
  foreach it [$out_net getITerms] {
    if {[$it isOutputSignal]} {
      set driver [$it getInst]
    }
  }
  if {$driver eq ""} {
    flow_fail scan "scan_out\[$chain\] has no driver"
  }
  set driver_master [[$driver getMaster] getName]
  if {[llength [$out_net getITerms]] != 1} {
    flow_fail scan "scan_out\[$chain\] shares its net with other pins"
  }
  if {[string match TIE* $driver_master]} {
    odb::dbInst_destroy $driver
    set output_buffer [port_buffer scan_output_$chain $scan_out]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm Y] connect $out_net
  } else {
    set tied ""
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          set tied $input
        }
      }
    }
    if {$tied eq ""} {
      flow_fail scan "scan_out\[$chain\] is driven by [$driver getName] ($driver_master), with no tied input"
    }
    $tied disconnect
    $tied connect $net
  }

  lassign [center [lindex $order 0]] x0 y0
  lassign [center [lindex $order end]] x1 y1
  puts [format "chain %d: %d flops, first %s at (%.1f, %.1f), last %s at (%.1f, %.1f)" $chain [llength $order] \
    [[lindex $order 0] getName] [microns $x0] [microns $y0] [[lindex $order end] getName] [microns $x1] [microns $y1]]
}
puts [format "scan stitch: %.0f um of chain wire, Manhattan between cell centres" $length]

# Scan enable tree
# Placement's repair left one buffer driving 86 enable pins 100 um along the
# strip, at 362 ps of slew once routed (run r17), so the enable gets a tree
# built from the flops' locations
if {[env_list SCAN_ENABLE_TREE] ne ""} {
  source $::env(FLOW_DIR)/fanout_tree.tcl
  build_fanout_tree $::env(SCAN_ENABLE) {*}$::env(SCAN_ENABLE_TREE)
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constrained
check_supplies $::env(POWER_NETS) $::env(GROUND_NETS)
check_supply_rules [supply_rules]
report_stage 6_scan
write_db $build/6_scan.odb
