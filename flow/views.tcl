# Abstract LEF and one Liberty view of the placed block. Each corner gets a
# session of its own, since with several corners loaded every view takes the
# slow corner's clock-to-output.
source $::env(FLOW_DIR)/common.tcl

set views $build/views
set corner $::env(VIEW_CORNER)
read_db $build/5_place.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  exit
}

read_libraries $corner
read_sdc_checked $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers
estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
