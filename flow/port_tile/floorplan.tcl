# Tile outline: a strip with its rows along the length, MAC pins on the
# outer (left) short edge and everything else on the inner (right) one

set aspect $::env(TILE_ASPECT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_target [expr {$cell_area / $::env(CORE_UTILIZATION)}]

# Die height from (aspect * h - 2 mx) (h - 2 my) = core area, rounded up to
# a pair of rows so that the strip starts and ends on a VSS rail
set a $aspect
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set row_pair [expr {2.0 * $site_height}]
set height [expr {ceil($height / $row_pair - 1e-9) * $row_pair}]
set width [expr {$aspect * $height}]
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts [format "tile die %.3f x %.3f um, core target %.1f um2 at %.0f%%" \
  $width $height $core_target [expr {100 * $::env(CORE_UTILIZATION)}]]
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
