# Top grid. VDD and VSS feed the top's rows through M1/M2 rails and M5 to M7
# straps. M8 straps run across the whole die and land on the tiles' M7
# VDD_PORT and VSS pins, with every other pair on VDD to feed the outer
# buffer columns. M9 straps come from the bumps: VDD_PORT and VSS over the
# stacks, VDD and VSS over the spine at a finer pitch of their own.

set_voltage_domain -name Core -power VDD -ground VSS -secondary_power VDD_PORT
define_pdn_grid -name top -voltage_domains Core -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_M6_PITCH) -offset 1.08 -nets {VDD VSS}

# M8: VDD_PORT, VSS, VDD, VSS, evenly spaced across the whole die
set m8_width 1.6
set m8_pitch $::env(TOP_M8_PITCH)
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 4.0 - $m8_width}] -pitch $m8_pitch \
  -offset 1.0 -nets {VDD_PORT VSS VDD VSS} -extend_to_boundary

# Regions found from the placed tiles: the two stacks, the spine between
# them and the buffer columns outside them
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_min [expr {[$core xMin] / $dbu}]
set core_max [expr {[$core xMax] / $dbu}]
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set box [$inst getBBox]
    dict set stacks [$box xMin] [$box xMax]
  }
}
if {[dict size $stacks] != 2} {
  error "expected two stacks of $::env(TILE_MASTER), found [dict size $stacks]"
}
lassign [lsort -integer [dict keys $stacks]] left_min right_min
set left_max [expr {[dict get $stacks $left_min] / $dbu}]
set right_max [expr {[dict get $stacks $right_min] / $dbu}]
set left_min [expr {$left_min / $dbu}]
set right_min [expr {$right_min / $dbu}]
set halo $::env(MACRO_HALO_X)

# As many groups of straps as fit in [x_min, x_max] at the pitch, centred, so
# that no row end lies more than about half a pitch from a strap
proc region_stripes {layer width spacing pitch nets x_min x_max} {
  set group [expr {[llength $nets] * $width + ([llength $nets] - 1) * $spacing}]
  set count [expr {max(1, int(floor(($x_max - $x_min - $group) / $pitch)) + 1)}]
  set used [expr {($count - 1) * $pitch + $group}]
  set offset [expr {$x_min - $::core_min + (($x_max - $x_min) - $used) / 2.0}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -number_of_straps $count -nets $nets
}

set rows [list $core_min [expr {$left_min - $halo}] [expr {$left_max + $halo}] [expr {$right_min - $halo}] \
  [expr {$right_max + $halo}] $core_max]
foreach {x_min x_max} $rows {
  region_stripes M5 0.12 0.072 $::env(TOP_M5_PITCH) {VDD VSS} $x_min $x_max
  region_stripes M7 0.544 0.416 $::env(TOP_M7_PITCH) {VDD VSS} $x_min $x_max
}

foreach {x_min x_max nets pitch} [list $left_min $left_max {VDD_PORT VSS} $::env(TOP_M9_PITCH) \
  $left_max $right_min {VDD VSS} $::env(TOP_M9_SPINE_PITCH) $right_min $right_max {VDD_PORT VSS} $::env(TOP_M9_PITCH)] {
  region_stripes M9 1.6 [expr {$pitch / 2.0 - 1.6}] $pitch $nets $x_min $x_max
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 cut pitches break the deck's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile pins: vias from the M8 straps down to the tiles' M7 straps
define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -voltage_domains Core -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M7 M8}
