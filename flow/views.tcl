# Abstract LEF and one Liberty view of the block. Each corner gets a session
# of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output.
source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  exit
}

read_libraries $corner

# The routed block is read with its clock tree and extracted parasitics, so
# the view carries the tree's insertion delay for the top's tree to balance.
# An early view of a block with its tree but not yet routed takes placement
# estimates.
set tree [expr {$stage in {7_cts 8_grt 9_final}}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc_checked $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers
if {$stage eq "9_final"} {
  read_spef $build/9_final.spef
} else {
  if {$tree} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
