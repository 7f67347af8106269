# Routed ECO of the top: column clocks, setup, slew and hold repaired on the
# extracted parasitics, then only the touched nets are routed again
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/amphibole_trig/columns.tcl
source $::env(FLOW_DIR)/amphibole_trig/channels.tcl
source $::env(FLOW_DIR)/amphibole_trig/channel_rule.tcl
source $::env(FLOW_DIR)/amphibole_trig/repeaters.tcl

read_db $build/9_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_cell_policy
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_final.spef
}
report_stage 10_eco_before

# Connections of every net, to find the nets that the repair touches
# A master's name without its threshold voltage: the kit's R, L and SL
# flavours of a cell differ only in their implant layers, so a swap between
# them keeps every pin shape and the net's wires stay valid.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [footprint [$inst getMaster]]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
reserve_channel_layers
global_route -start_incremental

# Column clocks
# The in-frame flags must see clk_core within the port balance of the tile MAC
# registers' mean, which the tile pins' arrival plus the tile's own insertion
# to those registers gives. The tile view's clock tree paths span every tile
# register and read 24 ps short of the MAC registers at SS, so the insertion
# is a setting. The column path has 31 ps of wire, which does not scale with
# the corner, so the tap and the column buffer are chosen for the smaller of
# the two corners' offsets. Only trunk nets serve as taps (trunk_nets).
proc worst_offset {arrivals targets} {
  set worst 0.0
  dict for {corner target} $targets {
    set worst [expr {max($worst, abs([dict get $arrivals $corner] - $target))}]
  }
  return $worst
}

proc choose_column_clocks {targets masters driver_masters} {
  set block [ord::get_db_block]
  set choices {}
  foreach side {left right} {
    set driver [$block findInst clkbuf_column_${side}_edge]
    set buffer [$block findInst clkbuf_column_$side]
    if {$driver eq "NULL" || $buffer eq "NULL"} {
      flow_fail columns "no column clock on the $side"
    }
    set flop_pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend flop_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set tap_net [[$driver findITerm A] getNet]
    set tap_arrivals [clock_arrivals [[net_driver $tap_net] getName]/Y]

    # Column path from the present tap, for each size of the edge driver and
    # of the column buffer. With the edge driver at BUFx24 alone, the latest
    # tap and the smallest buffer put the flags 15.5 ps before their target
    # at SS (r28), and 30.3 ps before the port registers' mean in flat timing
    # (make port-skew, against 30); a smaller edge driver slows the column
    # wire and fills the gap between the trunk's taps.
    # A pair is taken only if the slew at the registers' clock pins and at
    # the column buffer's input stays within its bound at SS: at r26's
    # sign-off the flags' clock pins read 49.3 ps at TT (limit 60) where the
    # ECO's BUFx2 drove four of them, and without the placement region the
    # right column also clocks four of port 5's slot_age registers, which put
    # a BUFx2 at 87 ps at SS on r28's final stage (67 ps with four loads).
    set original [$buffer getMaster]
    set original_driver [$driver getMaster]
    set paths {}
    foreach driver_name $driver_masters {
      $driver swapMaster [[ord::get_db] findMaster $driver_name]
      foreach name $masters {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        set flops [mean_arrivals $flop_pins]
        set flop_slew 0.0
        foreach pin $flop_pins {
          set flop_slew [expr {max($flop_slew, [get_property [get_pins $pin] slew_max])}]
        }
        set wire_slew [get_property [get_pins [$buffer getName]/A] slew_max]
        if {$flop_slew > $::env(ECO_COLUMN_CLOCK_SLEW) || $wire_slew > $::env(ECO_COLUMN_WIRE_SLEW)} {
          continue
        }
        dict set paths [list $driver_name $name] \
          [dict map {corner time} $flops {expr {$time - [dict get $tap_arrivals $corner]}}]
      }
    }
    $buffer swapMaster $original
    $driver swapMaster $original_driver
    if {[dict size $paths] == 0} {
      flow_fail columns "no size of the $side column's driver and buffer keeps the clock slew within its bounds"
    }

    set leaf [nearest_leaf {*}[center $driver]]
    if {$leaf eq ""} {
      flow_fail columns "no leaf buffer of the register tree near the $side column"
    }

    # Every trunk net with every size
    set chosen ""
    foreach net [trunk_nets $leaf] {
      set source_arrivals [clock_arrivals [[net_driver $net] getName]/Y]
      dict for {name path} $paths {
        set arrivals [dict map {corner time} $path {expr {$time + [dict get $source_arrivals $corner]}}]
        set offset [worst_offset $arrivals $targets]
        if {$chosen eq "" || $offset < [lindex $chosen 2]} {
          set chosen [list $net $name $offset $arrivals]
        }
      }
    }
    if {$chosen eq ""} {
      flow_fail columns "no tap for the $side column"
    }

    dict set choices $side [list $driver $buffer $tap_net {*}$chosen [mean_arrivals $flop_pins] $flop_pins]
  }
  return $choices
}

# A new connection drops the net's extracted parasitics, and every arrival
# below it then reads early, so both sides are chosen before either is made,
# and before any other repair
proc apply_column_clocks {choices targets} {
  dict for {side choice} $choices {
    lassign $choice driver buffer tap_net net masters offset arrivals
    lassign $masters driver_name name
    if {$driver_name ne [[$driver getMaster] getName]} {
      $driver swapMaster [[ord::get_db] findMaster $driver_name]
    }
    if {$name ne [[$buffer getMaster] getName]} {
      $buffer swapMaster [[ord::get_db] findMaster $name]
    }
    if {$net ne $tap_net} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
    }
    puts [format "column clocks: %s column tapped at %s (was %s) with %s driving %s, flags expected at %s ps against %s" \
      $side [$net getName] [$tap_net getName] $driver_name $name \
      [join [dict values [dict map {corner time} $arrivals {format "%s %.1f" $corner $time}]] ", "] \
      [join [dict values [dict map {corner time} $targets {format "%s %.1f" $corner $time}]] ", "]]
  }
}

# The columns' taps and buffers are chosen on the unchanged timing, and made
# last, since their new taps leave the timing of the tree below them without
# parasitics. The tile's views give the insertion to its MAC registers.
set targets [tile_register_arrivals]
set choices [choose_column_clocks $targets $::env(ECO_COLUMN_BUFFERS) $::env(ECO_COLUMN_DRIVERS)]

# A later column clock costs hold on the paths into the flags (r16: -11.0 ps
# at FF after the balance). Until the new tap is made, the flags' clock pins
# carry the clock's expected shift as extra hold uncertainty, at the larger of
# the two corners' shifts, so that the hold repair leaves room for it. A pin's
# uncertainty replaces its clock's, so the clock's own is read from the slack
# at the flag's D pin with and without a pin uncertainty of zero.
proc hold_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack]} {
    flow_fail columns "no hold slack at $pin ($slack)"
  }
  return $slack
}

set shifted {}
dict for {side choice} $choices {
  lassign $choice - - - - - - expected present flop_pins
  set shift 0.0
  dict for {corner time} $expected {
    set shift [expr {max($shift, $time - [dict get $present $corner])}]
  }
  if {$shift <= 0} {
    continue
  }
  set data [file dirname [lindex $flop_pins 0]]/D
  set with_clock [hold_slack $data]
  set_clock_uncertainty -hold 0 [get_pins [lindex $flop_pins 0]]
  set clock_uncertainty [expr {[hold_slack $data] - $with_clock}]
  # Each pin is found by its own name: a list of names given to get_pins at
  # once lost the escapes of bracketed names, and the four slot_age registers
  # of the right column were not found (r30)
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $shift}] [lmap pin $flop_pins {get_pins $pin}]
  lappend shifted {*}$flop_pins
  puts [format "column clocks: %s flags shift by up to %.1f ps, held as hold uncertainty (%.1f ps from the clock)" \
    $side $shift $clock_uncertainty]
}

# Slew and hold
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_dont_use $::env(SLVT_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
move_tile_output_buffers
unset_dont_use $::env(SLVT_CELLS)
set_cell_policy
if {[llength $shifted]} {
  unset_clock_uncertainty -hold [lmap pin $shifted {get_pins $pin}]
}

# Setup
# Setup is repaired by threshold swaps, sizing and pin swaps alone. These keep
# every net, so the extracted parasitics stay valid, whereas a new buffer's net
# is read from wire-load models (EST-0027) and came out up to 90 ps slower once
# routed (run r11). A threshold swap comes first, since it also keeps the
# net's wires, while a resized cell's nets are routed again and took 22.6 ps
# from the estimate in r19. Each move updates the whole propagated tree, and a
# repair over all 148 endpoints within the margin had not ended after 37
# minutes, so only the worst endpoint's paths are repaired, which the merger's
# loop shares.
# It runs after the slew and hold repair, because a later repair_design
# stopped on the resized nets (RSZ-0074, no global route to their pins).
repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 0 -skip_last_gasp \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -max_utilization $::env(MAX_UTILIZATION) -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

apply_column_clocks $choices $targets

# Only new and resized cells move in legalization
set unchanged {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    lappend unchanged $inst
  }
}
proc legalize_changed {unchanged} {
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_changed $unchanged

# The repair reads the extracted wires of the old nets, but a net that it
# makes has none until it is routed, and legalization can move a new cell far
# from where the repair put it. In r25 two BUFx2 repeaters of the slew repair
# ended 200 um from their loads (144 um as the repair placed them), their
# nets extracted at 49 and 36 fF, and sign-off read 565 and 367 ps of slew at
# SS against 320. Once legalized, the nets that new and resized cells drive
# are estimated from their placement, and a driver whose slowest load misses
# the limit less the ECO's margin is sized up (flow/amphibole_trig/repeaters.tcl).
set changed [changed_drivers $masters]
if {[size_up_drivers $changed $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN) $::env(ECO_COLUMN_BUFFERS)] > 0} {
  legalize_changed $unchanged
}

# Signal nets whose global route runs over a tile stack on a reserved layer,
# for the log: the route stage reserves them, and the ECO cannot move such a
# net, since a driver reconnected in this session did not make the
# incremental global route take the net up again (9 nets of r22's first
# global route kept their M2 guides)
set stacks [tile_stacks]

# Nets across the stacks get the channel rule (flow/amphibole_trig/channels.tcl)
# and are routed again with it
set spaced [space_channel_nets $stacks]
puts "channels: [llength $spaced] nets across the tile stacks take the channel rule ([join [lmap net $spaced {$net getName}] { }])"

set channel_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set guides [channel_guides $net $stacks]
    foreach layer $::env(CHANNEL_BLOCKED_LAYERS) {
      if {[dict exists $guides $layer] && [dict get $guides $layer] >= $::env(CHANNEL_GUIDE_LIMIT)} {
        puts "channels: [$net getName] runs over a tile stack on $guides"
        incr channel_nets
        break
      }
    }
  }
}
puts "channels: $channel_nets nets over the tile stacks on $::env(CHANNEL_BLOCKED_LAYERS)"

# The touched nets lose their wires and are routed again
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && $net ni $spaced} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched"
# A net whose pins stay as they were is routed again by the incremental
# global route only once a pin of it has been connected anew
foreach net $spaced {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build/10_eco.congestion.rpt

# The router runs in sessions of its own on the database with the new global
# route. It can stop on a pin without an access point (DRT-1231), also on a
# net that the repair did not touch (runs r15, r19). That net then loses its
# wires and a new session routes again: a second route in the same session
# started from 9,912 markers and stayed at 4,410 for 15 passes (run r19).
check_supply_rules [supply_rules]
write_db $build/10_eco_grt.odb
proc eco_route {} {
  global build
  for {set attempt 1} {1} {incr attempt} {
    puts "eco: route attempt $attempt"
    flush stdout
    if {![catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/amphibole_trig/eco_route.tcl >@ stdout 2>@ stderr}]} {
      break
    }
    if {$attempt >= 4 || ![file exists $build/10_eco_retry]} {
      error "eco: the route failed (attempt $attempt)"
    }
    file delete $build/10_eco_retry
  }
}
eco_route

# Slew on the extracted ECO (flow/extracted_repair.tcl), for at most
# ECO_EXTRACTED_ROUNDS rounds, each routed again by the same sessions. The
# repair above reads new nets from their placement, and in r37 a tile scan
# input that it left within the margin read 165.6 ps once routed, against
# the 150 ps max_transition of the tile's view.
for {set round 1} {$round <= $::env(ECO_EXTRACTED_ROUNDS)} {incr round} {
  set ::env(EXTRACTED_REPAIR_INPUT) $build/10_eco.odb
  set ::env(EXTRACTED_REPAIR_SPEF) $build/10_eco.spef
  set ::env(EXTRACTED_REPAIR_OUTPUT) $build/10_eco_grt.odb
  set ::env(EXTRACTED_REPAIR_RESULT) $build/10_eco_extracted_$round.result
  set ::env(EXTRACTED_REPAIR_SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
  set ::env(EXTRACTED_REPAIR_HOLD_MARGIN) ""
  set ::env(EXTRACTED_REPAIR_SOURCES) $::env(FLOW_DIR)/amphibole_trig/channels.tcl
  puts "eco: repair round $round on the extracted layout"
  flush stdout
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extracted_repair.tcl >@ stdout 2>@ stderr
  set result [open $build/10_eco_extracted_$round.result]
  set outcome [string trim [read $result]]
  close $result
  puts "eco: repair round $round: $outcome"
  if {$outcome eq "clean"} {
    break
  }
  if {![regexp {^changed \d+$} $outcome]} {
    error "eco: unparsed result of repair round $round: $outcome"
  }
  eco_route
}

# Threshold swaps on the extracted layout (flow/vt_repair.tcl), made on the
# routed database by flow/vt_apply.tcl, which writes the stage's report again
if {[env_list ECO_VT_MARGIN] ne ""} {
  set ::env(VT_STAGE) 10_eco
  set ::env(VT_MARGIN) $::env(ECO_VT_MARGIN)
  flush stdout
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/vt_repair.tcl >@ stdout 2>@ stderr
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/vt_apply.tcl >@ stdout 2>@ stderr
}
