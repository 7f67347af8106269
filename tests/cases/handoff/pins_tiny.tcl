# Small placed design for the pin order cases: the flow cases' netlist with its
# pins placed on the die's edges, then the case's own edit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef tests/cases/flow/test_block.lef
read_verilog tests/cases/flow/tiny.v
link_design tiny
initialize_floorplan -site $::env(SITE) -die_area {0 0 43.2 21.6} -core_area {2.16 2.16 41.04 19.44}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

source $::env(CASE)
write_db $::env(CASE_DB)
