# Tile outline: a strip with its rows along the length, MAC pins on the
# outer (left) short edge and everything else on the inner (right) one

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

# The outline is the one that 57% of the cells gave at RTL freeze, and later
# RTL changes fill the same strip
lassign $::env(TILE_OUTLINE) width height
set core_area [expr {($width - 2.0 * $margin_x) * ($height - 2.0 * $margin_y)}]
puts [format "tile cells at %.1f%% of the frozen core" [expr {100.0 * $cell_area / $core_area}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts [format "tile die %.3f x %.3f um" $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Pins by side
set outer {}
set inner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match mac_* $name]} {
    lappend outer $name
  } elseif {$name ne $::env(CLOCK_PORT)} {
    lappend inner $name
  }
}
set outer [lsort -dictionary $outer]
set inner [lsort -dictionary $inner]

# Each side's pins are spread evenly over the whole edge in bus order, the
# clock in the middle of the inner edge, where the tree can reach both halves
set half [expr {[llength $inner] / 2}]
set inner [concat [lrange $inner 0 [expr {$half - 1}]] [list $::env(CLOCK_PORT)] [lrange $inner $half end]]

proc spread_pins {names x y_min y_max} {
  set pitch [expr {($y_max - $y_min) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$y_min + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_H) -location [list $x $y] -pin_size {0.24 0.024} \
      -force_to_die_boundary
    incr index
  }
}
spread_pins $outer 0 $margin_y [expr {$height - $margin_y}]
spread_pins $inner $width $margin_y [expr {$height - $margin_y}]
