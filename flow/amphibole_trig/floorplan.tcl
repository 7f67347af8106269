# Top outline: two stacks of four tiles, the left one in R0 and the right one
# mirrored (MY), with every tile's inner edge facing the central spine and a
# column of rows for the MAC port buffers along each outer die edge

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Tiles in port order, left stack top down, then right stack top down
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
  error "expected 8 instances of $::env(TILE_MASTER), found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set column $::env(BUFFER_COLUMN)
set band $::env(EDGE_BAND)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

# Tiles repeat on a pitch of whole M4 tracks and whole rows (2.16 um), so
# that every tile's pins and rails line up with the top's
set grid_y 2.16
set tile_pitch [snap_up [expr {$tile_height + $::env(TILE_CHANNEL)}] $grid_y]
set channel [expr {$tile_pitch - $tile_height}]
set row_halo_y [expr {max($halo_y, $channel / 2.0)}]
set stack_height [expr {4 * $tile_pitch - $channel}]
set core_height [snap_up [expr {$stack_height + 2 * $band}] $grid_y]
set band [expr {($core_height - $stack_height) / 2.0}]

# The spine holds the top's own cells. Its width is the one that the starting
# utilization gave at RTL freeze, so the die keeps its outline. The columns
# take the port buffers that placement adds, and the channels between tiles
# hold no rows.
set fixed_width [expr {2 * ($column + 2 * $halo_x + $tile_width)}]
set spine $::env(SPINE_WIDTH)
puts [format "top cells at %.1f%% of the spine" [expr {100.0 * $cell_area / ($spine * $core_height)}]]
set core_width [expr {$fixed_width + $spine}]

set die_width [snap_up [expr {$core_width + 2 * $margin_x}] 0.432]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x [expr {($die_width - $core_width) / 2.0}]
set core_x [expr {floor($core_x / 0.054 + 1e-9) * 0.054}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $margin_y [expr {$core_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
puts [format "top die %.3f x %.3f um, spine %.3f um, tile channel %.3f um, top cell area %.1f um2" \
  $die_width $die_height $spine $channel $cell_area]

# Tiles
set left_x [expr {$core_x + $column + $halo_x}]
set spine_x [expr {$left_x + $tile_width + $halo_x}]
set right_x [expr {$spine_x + $spine + $halo_x}]
# The bottom tile starts on the 2.16 um grid from the die's origin, where the
# M4 tracks start, or every tile pin falls between two tracks (DRT-0073, run r9)
set stack_bottom [snap_up [expr {$margin_y + $band}] $grid_y]
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $tiles $index]
  set slot [expr {$index % 4}]
  set y [expr {$stack_bottom + (3 - $slot) * $tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
}

# MAC pins level with the tile pins that they feed, on the die edge beside the tile
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $tiles $index]
  set edge_x [expr {$index < 4 ? 0.0 : $die_width}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^mac${index}_(.*)$" $name -> pin]} {
      continue
    }
    set iterm [$inst findITerm mac_$pin]
    if {$iterm eq "NULL"} {
      error "tile [$inst getName] has no pin mac_$pin for $name"
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_H) -location [list $edge_x $y] -pin_size {0.24 0.024} \
      -force_to_die_boundary
  }
}

# Trigger pins on the top edge, management, power and test pins on the bottom
# edge, both within the spine
set top_pins {}
set bottom_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match mac* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match trig_* $name]} {
    lappend top_pins $name
  } else {
    lappend bottom_pins $name
  }
}
set spine_left [expr {$spine_x - $halo_x}]
set spine_right [expr {$spine_x + $spine + $halo_x}]

# The core clock enters at the middle of the spine, below the merger and sequencer
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(PIN_LAYER_V) \
  -location [list [expr {$spine_x + $spine / 2.0}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
set bottom_pins [lsearch -all -inline -not -exact $bottom_pins $::env(CLOCK_PORT)]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_left $spine_right] -group -order \
  -pin_names [lsort -dictionary $top_pins]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_left $spine_right] \
  -pin_names [lsort -dictionary $bottom_pins]
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYERS_BOTTOM) \
  -min_distance $::env(PIN_MIN_TRACKS) -min_distance_in_tracks

# Merger and sequencer cluster
# Their registers and the buffers' head and next-head registers, found by name,
# and every gate in front of them back to the nearest register, go into one
# region in the middle of the spine. Bands along the spine's edges stay outside
# it for the rest of the event buffers at the tiles.
# r26 placed with this region and routed the loop 8.8 ps worse than r25 without
# it (-82.9 against -74.1 ps at the final stage), and its routed ECO reached
# only -58.3 ps where r25 reached +26.3, so the region is built only where
# MERGE_CLUSTER is 1 (runs/r26_amphibole_trig_signoff.rst).
if {$::env(MERGE_CLUSTER)} {
  set cluster {}
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_merge.* $name] || [string match u_sequencer.* $name] || [string match first_* $name]
        || [string match second_* $name] || [string match head_* $name] || [string match next_* $name]} {
      dict set cluster $inst 1
      lappend queue $inst
    }
  }
  if {[llength $queue] == 0} {
    error "no merger or sequencer registers found"
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $cluster $source]} {
          continue
        }
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set cluster $source 1
        lappend queue $source
      }
    }
  }

  set cluster_area 0.0
  foreach inst [dict keys $cluster] {
    set master [$inst getMaster]
    set scan_master [scan_twin $master]
    if {$scan_master ne ""} {
      set master $scan_master
    }
    set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set cluster_width [expr {$spine - 2 * $::env(CLUSTER_SIDE_BAND)}]
  set cluster_height [expr {min($core_height, $cluster_area / $::env(CLUSTER_UTILIZATION) / $cluster_width)}]
  set cluster_x [expr {$spine_x + $::env(CLUSTER_SIDE_BAND)}]
  set cluster_y [expr {$margin_y + ($core_height - $cluster_height) / 2.0}]
  # Global placement takes a region as a fence only through a group
  set region [odb::dbRegion_create $block merge_cluster]
  odb::dbBox_create $region [expr {round($cluster_x * $dbu)}] [expr {round($cluster_y * $dbu)}] \
    [expr {round(($cluster_x + $cluster_width) * $dbu)}] [expr {round(($cluster_y + $cluster_height) * $dbu)}]
  set group [odb::dbGroup_create $region merge_cluster]
  foreach inst [dict keys $cluster] {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "merge cluster: %d cells, %.1f um2, region %.2f x %.2f um at (%.2f, %.2f)" \
    [dict size $cluster] $cluster_area $cluster_width $cluster_height $cluster_x $cluster_y]
}
