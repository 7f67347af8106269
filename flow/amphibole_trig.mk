# Top settings by stage

export TOP := amphibole_trig
DESIGN_JSON ?= design.json
SDC_DIR ?= constraints/amphibole_trig
export SDC_FILES := $(SDC_DIR)/flow.sdc

# Placed tile views from the tile's own build
export TILE_MASTER := port_tile
export EXTRA_LEFS := $(TILE_BUILD_DIR)/views/port_tile.lef
export EXTRA_LIBS_SS := $(TILE_BUILD_DIR)/views/port_tile_ss.lib
export EXTRA_LIBS_FF := $(TILE_BUILD_DIR)/views/port_tile_ff.lib

# Synthesis
export SYNTH_BLACKBOXES := port_tile
export SYNTH_UNIT_REPORT := 1
SYNTH_SETTINGS := SYNTH_BLACKBOXES SYNTH_UNIT_REPORT SYNTH_DONT_USE CLOCK_PERIOD_PS TIE_HI TIE_LO

# Floorplan
export CORE_UTILIZATION := 0.57
export CORE_MARGIN_X := 1.08
export CORE_MARGIN_Y := 1.08
export BUFFER_COLUMN := 3.24
export TILE_CHANNEL := 2.16
export EDGE_BAND := 0
export SPINE_MIN := 10.8
export CLOCK_PORT := clk_core
export SCAN_ENABLE := scan_en
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5
export PIN_LAYERS_BOTTOM := M5 M7
export PIN_MIN_TRACKS := 2
export TAP_DISTANCE := 25
export MACRO_HALO_X := 1.08
export MACRO_HALO_Y := 1.08
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
FLOORPLAN_SETTINGS := TILE_MASTER CORE_UTILIZATION CORE_MARGIN_X CORE_MARGIN_Y BUFFER_COLUMN TILE_CHANNEL EDGE_BAND \
                      SPINE_MIN CLOCK_PORT SCAN_ENABLE PIN_LAYER_H PIN_LAYER_V PIN_LAYERS_BOTTOM PIN_MIN_TRACKS \
                      TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y

# Power grid
export POWER_NETS := VDD VDD_PORT
export GROUND_NETS := VSS
export TOP_M5_PITCH := 10.8
export TOP_M6_PITCH := 10.8
export TOP_M7_PITCH := 10.8
export TOP_M8_PITCH := 21.6
export TOP_M9_PITCH := 12.5
PDN_SETTINGS := TOP_M5_PITCH TOP_M6_PITCH TOP_M7_PITCH TOP_M8_PITCH TOP_M9_PITCH

# Placement
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L
export PLACE_DENSITY := 0.65
# The tiles cover most of the core and block M1 to M7, and the routability
# estimate then reads nearly every gcell as overflowed and inflates cells
# until the placer diverges, so the top places for timing only.
export GPL_MODES := -timing_driven
export CELL_PAD := 0
export SETUP_MARGIN := 0
export TNS_END_PERCENT := 100
# Repair counts the tiles into the utilization, and they alone cover 80% of the core
export MAX_UTILIZATION := 95
PLACE_SETTINGS := PORT_BUFFER_CELL GPL_MODES PLACE_DENSITY CELL_PAD SETUP_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Picture
export IMAGE_RESOLUTION := 0.25
