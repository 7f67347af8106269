# Runs one flow check case on a small design: the case file applies its input
# and calls the check, as the flow stages do
source $::env(FLOW_DIR)/common.tcl

set case $::env(CASE)
set case_dir [file dirname $case]

read_physical
read_lef $case_dir/test_block.lef
read_libraries ss
read_verilog $case_dir/tiny.v
link_design tiny
initialize_floorplan -site $::env(SITE) -die_area {0 0 43.2 21.6} -core_area {2.16 2.16 41.04 19.44}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Placed through OpenDB, since place_macro itself refuses an overlap or a
# place outside the core
proc place_test_blocks {first second} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {u_block_0 u_block_1} location [list $first $second] {
    set inst [$block findInst $name]
    lassign $location x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

source $case
puts "case [file rootname [file tail $case]] passed its checks"
