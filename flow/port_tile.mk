# Port tile settings by stage

export TOP := port_tile
DESIGN_JSON ?= designs/port_tile.json
SDC_DIR ?= constraints/port_tile
export SDC_FILES := $(SDC_DIR)/flow.sdc
export VIEW_SDC := $(SDC_DIR)/view.sdc
# The views give the clock insertion to the registers behind these inputs
export VIEW_INSERTION_PORTS := mac_tdata*
# Input transition of the setup views, and the limit that they set at the
# data inputs for the top (ps at SS)
export VIEW_INPUT_TRANSITION := 150
export EXTRA_LEFS :=
export EXTRA_LIBS_SS :=
export EXTRA_LIBS_FF :=

# Synthesis
export SYNTH_BLACKBOXES :=
export SYNTH_UNIT_REPORT := 1
SYNTH_SETTINGS := SYNTH_BLACKBOXES SYNTH_UNIT_REPORT SYNTH_DONT_USE CLOCK_PERIOD_PS TIE_HI TIE_LO

# Floorplan
# The outline frozen at RTL freeze, which 57% of the cells gave at 5:1 (run r5).
# The floorplan check holds the placement to the same start.
export TILE_OUTLINE := 197.100 39.420
export CORE_UTILIZATION := 0.57
export CORE_MARGIN_X := 1.08
export CORE_MARGIN_Y := 0.54
export CLOCK_PORT := clk_core
export SCAN_ENABLE := scan_en
export PIN_LAYER_H := M4
export TAP_DISTANCE := 25
export MACRO_HALO_X := 0
export MACRO_HALO_Y := 0
export SIGNAL_LAYERS := M2-M6
export CLOCK_LAYERS := M4-M6
FLOORPLAN_SETTINGS := TILE_OUTLINE CORE_MARGIN_X CORE_MARGIN_Y CLOCK_PORT SCAN_ENABLE PIN_LAYER_H \
                      TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y

# Power grid
export POWER_NETS := VDD_PORT
export GROUND_NETS := VSS
# Pitches of one strap of each net. The beat copies at the MAC edge draw about
# 150 uW per um of strip, three times the average, and with straps 10.8 um apart
# the drop there was 1.37% at sign-off (run r13).
export TILE_M5_PITCH := 5.4
export TILE_M5_OFFSET := 1.35
export TILE_M5_WIDTH := 0.216
export TILE_M6_PITCH := 5.4
export TILE_M6_OFFSET := 2.7
export TILE_M7_PITCH := 5.4
export TILE_M7_OFFSET := 2.7
PDN_SETTINGS := TILE_M5_PITCH TILE_M5_OFFSET TILE_M5_WIDTH TILE_M6_PITCH TILE_M6_OFFSET TILE_M7_PITCH TILE_M7_OFFSET

# Placement
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L
export PLACE_DENSITY := 0.65
export GPL_MODES := -timing_driven -routability_driven
export CELL_PAD := 0
# Of the 596 router markers left after the tenth pass of run r21, 258 touched
# an AO32x1, 155 an AO33x2 and 104 an AO221x1, nearly all in the header
# extractor's byte multiplexers at the MAC end, where the cell density was
# only 0.49 but the pins were 18% denser than along the rest of the strip.
# These many-input cells get one free site on each side for pin access.
export PLACE_PAD_MASTERS := AO32x1_* AO33x2_* AO221x1_* AO222x2_* OA33x2_* OR5x1_* OR4x1_*
export PLACE_PAD_SITES := 1
export SETUP_MARGIN := 0
export TNS_END_PERCENT := 100
export MAX_UTILIZATION := 80
PLACE_SETTINGS := PORT_BUFFER_CELL GPL_MODES PLACE_DENSITY CELL_PAD PLACE_PAD_MASTERS PLACE_PAD_SITES SETUP_MARGIN \
                  TNS_END_PERCENT MAX_UTILIZATION

# Picture
export IMAGE_RESOLUTION := 0.1

# Scan stitching
export SCAN_CHAINS := 4
# Name patterns of synchronizer first stages. The tile has none, since every
# input comes from clk_core registers in the top.
export SCAN_SYNC_FIRST_STAGES :=
# Enable tree: leaf groups of 48 flops (about 50 fF of pins), 8 buffers per
# upper level, and a trunk repeater every 40 um from the pin. At placement its
# worst slew read 121 ps at SS, where placement's repair had left 285 ps.
export SCAN_ENABLE_TREE := 48 8 BUFx8_ASAP7_75t_L 40
SCAN_SETTINGS := SCAN_CHAINS SCAN_SYNC_FIRST_STAGES SCAN_ENABLE_TREE PORT_BUFFER_CELL

# Clock tree
export CTS_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 20
# Slew at SS above which a leaf is split, about 42 ps at TT against the
# specification's 60 ps
export CTS_LEAF_SLEW := 45
export HOLD_MARGIN := 10
CTS_SETTINGS := CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW HOLD_MARGIN \
                SETUP_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Routing
# Global-route capacity taken off each layer. A flat 0.15 (the platform's 0.25
# had left 26 overflowed gcells on M4) filled M2 to 60% and M3 to 52% with
# M5 at 13% (r24), and the detailed router, which needs M2 and M3 for pin
# access, took 2 h 25 min over 25 passes. With more taken off the low layers
# the same tree-stage database used M2 at 68% of 0.55 and M5 at 24%, and its
# detailed route went from 20,250 markers to 8 in 7 passes and 32 minutes
# (runs/r27_port_tile_layers.rst).
export ROUTE_LAYER_ADJUSTMENTS := M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15
export ROUTE_MIN_SETUP_SLACK := -25
export ROUTE_SETUP_MARGIN := 10
# The scan enable, whose slew the margin of 25% below the limit was set for
# (runs r17 and r18), now has its own tree, so the repair works to the limit
export ROUTE_SLEW_MARGIN := 0
# The enable tree's slew at global route, 25% below the 320 ps limit, since a
# routed enable wire read 13% slower than its global route (run r17)
export SCAN_ENABLE_SLEW_LIMIT := 240
# Hold misses of a few ps after global route are left to the routed ECO
export ROUTE_MIN_HOLD_SLACK := -10
# The route stage's hold margin at FF (ps). With 10, as in the tree stage,
# r24's repair at global route reached +7.8 ps, the final stage's extraction
# read +1.1 and sign-off +4.6, so the route stage repairs to 16 ps.
export ROUTE_HOLD_MARGIN := 16
# Runs r7 and r8 stopped after three passes at about 45,000 markers, which did not
# fall. Since the read chain and the beat copies (run r13) the router converges,
# but slowly: in r21 its passes took 3 to 9 minutes each up to the tenth (596
# markers), then 11 to 30 minutes each, and r18 still ended with 3 markers after
# 25 passes. A route stopped after the tenth pass and a final stage that routes
# the marker nets again (FINAL_MARKER_REPAIR) stopped on DRT-1231 in r21.
export DROUTE_END_ITERATION := 24
ROUTE_SETTINGS := ROUTE_SLEW_MARGIN SCAN_ENABLE_TREE SCAN_ENABLE_SLEW_LIMIT ROUTE_LAYER_ADJUSTMENTS ROUTE_MIN_SETUP_SLACK ROUTE_SETUP_MARGIN ROUTE_MIN_HOLD_SLACK ROUTE_HOLD_MARGIN DROUTE_END_ITERATION \
                  HOLD_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Final
export FINAL_IMAGE_RESOLUTION := 0.1
# The final stage routes the nets at the route's markers again, in sessions of
# their own that retry after DRT-1231 (runs r21 and r24)
export FINAL_MARKER_REPAIR := 1
# Setup margin (ps) of the final stage's threshold swaps on the extracted
# layout: the read-back lost 30 ps from global route to extraction in r24
export FINAL_VT_MARGIN := 10
# Repair rounds on the extracted layout before the fill (flow/extracted_repair.tcl).
# In r37 global route estimated two timestamp QN nets at 194.8 and 135.0 ps,
# which read 377.5 and 325.1 ps at SS once extracted (limit 320): slew is
# repaired to FINAL_SLEW_MARGIN percent below the limit on the extracted
# parasitics. Flat hold at FF read +4.3 ps in r37 against its 5 ps floor, on
# a path that was not read, while the tile alone signed off at +9.5 ps, so
# the same rounds also repair the tile's hold to FINAL_HOLD_MARGIN ps.
export FINAL_EXTRACTED_ROUNDS := 2
export FINAL_SLEW_MARGIN := 10
export FINAL_HOLD_MARGIN := 12
FINAL_SETTINGS := FILL_CELLS FINAL_IMAGE_RESOLUTION DROUTE_END_ITERATION FINAL_MARKER_REPAIR FINAL_VT_MARGIN SCAN_ENABLE_TREE \
                  FINAL_EXTRACTED_ROUNDS FINAL_SLEW_MARGIN FINAL_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS SETUP_MARGIN \
                  MAX_UTILIZATION
