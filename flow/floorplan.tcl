# Floorplan: outline, rows, tracks, taps, pins, scan flops
source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries ss
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints
set_cell_policy

# Cell area with every flop counted at its scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "cell area with scan flops %.1f um2" $cell_area]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    set site_width [microns [$site getWidth]]
    set site_height [microns [$site getHeight]]
  }
}

# The level's script may widen the keep-out of rows around its macros
set row_halo_x $::env(MACRO_HALO_X)
set row_halo_y $::env(MACRO_HALO_Y)
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

source $::env(FLOW_DIR)/scan_swap.tcl

repair_tie_fanout -separation 1 [get_lib_pins */[lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]]
repair_tie_fanout -separation 1 [get_lib_pins */[lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]]

check_constrained
check_macros
report_stage 2_floorplan
write_db $build/2_floorplan.odb
