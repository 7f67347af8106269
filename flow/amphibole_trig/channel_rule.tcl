# The channel rule of the routed ECO: a wider spacing for the nets across the
# tile stacks (the stacks' x-ranges come from flow/amphibole_trig/channels.tcl)

# Nets across a tile stack
# A net between a column and the spine runs about 200 um along a channel
# between two tiles, next to the other nets that cross there, and the router
# lays them at the minimum spacing. Their coupling then outweighs the rest of
# their load: in r30's ECO the scan input of port 6's right column flag read
# 40.8 fF of wire capacitance, 31.8 fF of it coupling to two neighbours that
# cross beside it (net10305, net10307), and 334.7 ps of slew at SS against
# 320, while port 7's flag, on a net of the same length, layer and driver,
# read 15.3 fF and 77.9 ps. The channels have no rows for a repeater, so each
# signal net that spans a stack gets a wider spacing on the channel's layers
# (CHANNEL_NDR_SPACING times the minimum on CHANNEL_NDR_LAYERS). The column
# clocks keep the wires that their balance was chosen on.

# Signal nets whose pins lie on both sides of a tile stack
proc stack_crossing_nets {stacks} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    foreach range $stacks {
      lassign $range x0 x1
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# The channel rule, made once
proc channel_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule channel_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name channel_spacing -spacing [list $::env(CHANNEL_NDR_LAYERS) *$::env(CHANNEL_NDR_SPACING)]
    set rule [$block findNonDefaultRule channel_spacing]
    if {$rule eq "NULL"} {
      flow_fail channels "the rule channel_spacing was not made"
    }
  }
  return $rule
}

# Gives each net across a stack the channel rule, and returns the nets that
# did not have it
proc space_channel_nets {stacks} {
  set rule [channel_rule]
  set spaced {}
  foreach net [stack_crossing_nets $stacks] {
    if {[$net getNonDefaultRule] ne $rule} {
      $net setNonDefaultRule $rule
      lappend spaced $net
    }
  }
  return $spaced
}
