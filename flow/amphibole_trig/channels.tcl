# Channels between the tiles
# The tiles' views block M1 to M7, and the channels between them hold no rows,
# so a net between a buffer column and the spine runs about 200 um with no
# repeater. Global route put 9 of the 18 such nets on M2 (run r22), whose
# resistance is 46 ohm/um against 20 on M4 and 12 on M6, and sign-off read
# 547 ps of slew at the end of one in r19. Over each tile stack, the layers of
# CHANNEL_BLOCKED_LAYERS get no global-route capacity, so these nets take the
# wider layers above.

# The x-ranges of the tile stacks (database units)
proc tile_stacks {} {
  set ranges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      set box [$inst getBBox]
      lappend ranges [list [$box xMin] [$box xMax]]
    }
  }
  set ranges [lsort -unique $ranges]
  if {[llength $ranges] != 2} {
    flow_fail channels "expected two tile stacks, found [llength $ranges] x-ranges of tiles: $ranges"
  }
  return $ranges
}

proc reserve_channel_layers {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach range [tile_stacks] {
    lassign $range x0 x1
    set region [list [microns $x0] [microns [$core yMin]] [microns $x1] [microns [$core yMax]]]
    foreach layer $::env(CHANNEL_BLOCKED_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "channels: no global-route capacity on $::env(CHANNEL_BLOCKED_LAYERS) over [format {%.3f %.3f %.3f %.3f} {*}$region]"
  }
}

# Length (um) of a net's guides on each layer that lie over a tile stack,
# whose x-ranges tile_stacks gives
proc channel_guides {net stacks} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach range $stacks {
      lassign $range x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        dict incr lengths [[$guide getLayer] getName] [expr {round([microns [expr {max([$box dx], [$box dy])}]])}]
        break
      }
    }
  }
  return $lengths
}
