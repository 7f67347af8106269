# Top settings by stage

export TOP := amphibole_trig
DESIGN_JSON ?= design.json
SDC_DIR ?= constraints/amphibole_trig
export SDC_FILES := $(SDC_DIR)/flow.sdc

# Tile views from the tile's own build
LEVEL_STAGE_FILES := $(FLOW_DIR)/amphibole_trig/columns.tcl $(FLOW_DIR)/amphibole_trig/chains.tcl
export TILE_MASTER := port_tile
export EXTRA_LEFS := $(TILE_VIEW_DIR)/port_tile.lef
export EXTRA_LIBS_SS := $(TILE_VIEW_DIR)/port_tile_ss.lib
export EXTRA_LIBS_FF := $(TILE_VIEW_DIR)/port_tile_ff.lib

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
# The spine width that 57% of the top's cells gave at RTL freeze (run r5),
# kept since then so that the die keeps its outline
export SPINE_WIDTH := 51.84
# The merger, the sequencer and the buffers' head and next-head registers go
# into one region in the middle of the spine, between two bands along its
# edges for the rest of the event buffers. The buffers took 1,730 um2 at RTL
# freeze, 216 um2 a port beside a 39.42 um tile edge, or 9.6 um of rows at
# 57%, so each band is 9.72 um (180 sites). The region holds the cluster's
# cells at 70%, under the placement density.
export CLUSTER_SIDE_BAND := 9.72
export CLUSTER_UTILIZATION := 0.70
# The region is left out since r26 (flow/amphibole_trig/floorplan.tcl)
export MERGE_CLUSTER := 0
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
                      SPINE_WIDTH MERGE_CLUSTER CLUSTER_SIDE_BAND CLUSTER_UTILIZATION CLOCK_PORT SCAN_ENABLE PIN_LAYER_H PIN_LAYER_V PIN_LAYERS_BOTTOM PIN_MIN_TRACKS \
                      TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y

# Power grid
# The supply connections come from the power intent
export UPF_FILE := upf/amphibole_trig.upf
export POWER_NETS := VDD VDD_PORT
export GROUND_NETS := VSS
# Two VDD bumps 100 um apart feed the whole spine, so the spine has its own
# M9 pitch, and M5, M6 and M8 run at half the pitch of the grid that dropped
# 4.79% on VDD (run r11). The spine's M9 pitch of 5.2 um leaves exactly the
# 1.0 um that the deck asks between M9 straps this wide.
export TOP_M5_PITCH := 5.4
export TOP_M6_PITCH := 5.4
export TOP_M7_PITCH := 10.8
export TOP_M8_PITCH := 10.8
export TOP_M9_PITCH := 12.5
export TOP_M9_SPINE_PITCH := 5.2
PDN_SETTINGS := TOP_M5_PITCH TOP_M6_PITCH TOP_M7_PITCH TOP_M8_PITCH TOP_M9_PITCH TOP_M9_SPINE_PITCH

# Placement
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L
# The target density times the spine's 8,846 um2 of rows must cover the top's
# movable cells, or the placer spreads them into the outer buffer columns, far
# from their logic. With the event buffers' waiting registers the cells come to
# 6,384 um2 at global placement and 7,015 um2 after its timing-driven growth.
# At 0.65 the placer reached 16% overflow only after that spreading (HPWL
# 455,000 um, -411.6 ps after placement, r37), and at 0.75 it stopped at
# 289,000 um with +6.2 ps after placement.
export PLACE_DENSITY := 0.75
# The tiles cover most of the core and block M1 to M7, and the routability
# estimate then reads nearly every gcell as overflowed and inflates cells
# until the placer diverges, so the top places for timing only.
# Placement stops at 16% overflow. Below that the placer spreads the spine's
# cells into the buffer columns: with the pin-buffered tile's views it went
# on to 9.9%, HPWL rose from 319,000 to 425,000 um and the merger's loop read
# -703 ps. r30 to r32 had stopped there too, only by the placer's divergence
# check, which took them back to 15.8% (HPWL 317,000 um, -51 ps).
export GPL_MODES := -timing_driven -overflow 0.16
export CELL_PAD := 0
export SETUP_MARGIN := 0
# Setup repair after the top's tree had not finished its first pass after 17
# minutes over every violating endpoint, nor after 20 over the worst 20%
# (run r9), since each move updates the arrivals of the whole propagated tree.
# The first pass repairs the worst path only.
export TNS_END_PERCENT := 0
# Repair counts the tiles into the utilization, and they alone cover 80% of the core
export MAX_UTILIZATION := 95
PLACE_SETTINGS := PORT_BUFFER_CELL GPL_MODES PLACE_DENSITY CELL_PAD SETUP_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Picture
export IMAGE_RESOLUTION := 0.25

# Scan stitching
# The tiles' chains pass through the top as the RTL wires them. The top's own
# flops take scan_in and scan_out bits 32 to 34 (clk_core) and 35 (clk_mgmt).
export SCAN_CHAINS := 4
export SCAN_CHAIN_MAP := clk_core 32 clk_core 33 clk_core 34 clk_mgmt 35
export SCAN_SYNC_FIRST_STAGES := *.stage?_DFF* *.stage??[0-9]*
SCAN_SETTINGS := SCAN_CHAINS SCAN_CHAIN_MAP SCAN_SYNC_FIRST_STAGES PORT_BUFFER_CELL

# Clock tree
# The tree builder takes each tile's clock pin as a sink with the insertion
# delay that the tile's Liberty view gives, and the top's own stage trims its
# delay chain until the spine's registers are within the tolerance (ps) of the
# tiles' registers.
export CTS_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 20
export HOLD_MARGIN := 5
# Setup is repaired once on ideal clocks before the tree, over the worst
# endpoints, with room for what the tree and routing add. With 60 ps the
# merger's loop read +29.6 ps after the tree and -35.0 ps extracted (run r15),
# so the margin covers those 65 ps and more.
export PRE_TREE_SETUP_MARGIN := 100
export PRE_TREE_TNS_END_PERCENT := 5
CTS_SCRIPT := amphibole_trig/cts.tcl
CTS_FILES = $(FLOW_DIR)/amphibole_trig/chains.tcl $(TILE_INSERTION_SS) $(TILE_INSERTION_FF)
# A clamp farther than this (um) from its tile pin moves onto the pin
export CLAMP_DISTANCE := 10
export CTS_BALANCE_TOLERANCE := 15
# Once the tree stands, each scan chain follows it (flow/amphibole_trig/chains.tcl),
# and a jump between neighbours longer than this (um) gets a buffer of its own
export CHAIN_JUMP_LIMIT := 50
export CHAIN_JUMP_BUFFER := BUFx4f_ASAP7_75t_L
# The clock gate in front of each tile's clock pin (flow/amphibole_trig/cts.tcl)
export TILE_GATE_CELL := ICGx4_ASAP7_75t_L
CTS_SETTINGS := SCAN_CHAIN_MAP SCAN_SYNC_FIRST_STAGES CHAIN_JUMP_LIMIT CHAIN_JUMP_BUFFER TILE_GATE_CELL TILE_INSERTION_SS CLAMP_DISTANCE PRE_TREE_SETUP_MARGIN PRE_TREE_TNS_END_PERCENT CTS_BALANCE_TOLERANCE CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN \
                SETUP_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Routing
ROUTE_SCRIPT := amphibole_trig/route.tcl
# A scan net across a tile read 439 ps of slew after routing against 320
# (run r9), so the route stage's repair keeps a margin (percent)
export ROUTE_SLEW_MARGIN := 10
export ROUTE_LAYER_ADJUSTMENT := 0.15
# Layers without global-route capacity over the tile stacks, and the length
# (um) of a net's guides on them there above which the ECO lists the net
# (flow/amphibole_trig/channels.tcl)
export CHANNEL_BLOCKED_LAYERS := M2
ROUTE_FILES := $(FLOW_DIR)/amphibole_trig/channels.tcl
export CHANNEL_GUIDE_LIMIT := 20
# The first pass routes whatever global route leaves, so that every check
# can run on a routed top; the misses stand in signoff/pending
export ROUTE_MIN_SETUP_SLACK := -500
export ROUTE_MIN_HOLD_SLACK := -500
# The first full pass bounded the router at three passes, since the tile's
# did not converge (run r7). The tile now routes clean, and three passes left
# 106 markers at the top (run r15), so the router runs until it converges.
export DROUTE_END_ITERATION := 24
ROUTE_SETTINGS := ROUTE_SLEW_MARGIN ROUTE_LAYER_ADJUSTMENT CHANNEL_BLOCKED_LAYERS ROUTE_MIN_SETUP_SLACK ROUTE_MIN_HOLD_SLACK DROUTE_END_ITERATION HOLD_MARGIN \
                  SETUP_MARGIN TNS_END_PERCENT MAX_UTILIZATION

# Final
export FINAL_IMAGE_RESOLUTION := 0.25
# The top's router markers go to its routed ECO (flow/final.tcl)
export FINAL_MARKER_REPAIR := 0
FINAL_SETTINGS := FILL_CELLS FINAL_IMAGE_RESOLUTION FINAL_MARKER_REPAIR

# Routed ECO
# Hold at FF read a few ps worse on the extracted layout than on the global
# route's parasitics (r10: -3.4 ps on 22 scan paths), so the last hold and
# slew misses are repaired on the extracted top.
FINAL_STAGE := $(TOP_FINAL_STAGE)
ECO_SCRIPT := amphibole_trig/eco.tcl
# The ECO's detailed route runs in sessions of its own
ECO_FILES := $(FLOW_DIR)/amphibole_trig/eco_route.tcl $(FLOW_DIR)/amphibole_trig/channels.tcl $(FLOW_DIR)/amphibole_trig/channel_rule.tcl $(FLOW_DIR)/amphibole_trig/repeaters.tcl \
             $(FLOW_DIR)/vt_repair.tcl $(FLOW_DIR)/vt_apply.tcl $(FLOW_DIR)/extracted_repair.tcl $(FLOW_DIR)/extract.tcl
# The hold repair keeps room for the setup repair after it, whose threshold
# swaps took 4.4 ps of hold in r22 (15.0 to 10.6 ps). What the route seemed to
# take on top of that (r19: -5.0 ps at FF from a 5 ps margin, r22: +0.6 from
# 15) came from the left column's new tap below the tree's first split, which
# the ECO made after its repair: 202 of the 207 endpoints under 15 ps in r22's
# extracted ECO sit below that net, and the other 5 read 14.9 ps or more.
# Taps now stay on the trunk. With 5 ps the top signed off at +5.7 ps of hold
# and the flat netlists read +4.3 ps against the 5 ps floor of flat timing
# (r37), so the ECO repairs hold to 10 ps.
export ECO_HOLD_MARGIN := 10
# After the route stage's repair with a 10% margin, sign-off still read 12
# pins up to 350 ps against 320 (r10), so the ECO repairs slew on the
# extracted parasitics with a margin of 20%.
export ECO_SLEW_MARGIN := 20
# Repair rounds for slew on the extracted ECO, each routed again, after the
# first route (flow/extracted_repair.tcl): in r37 a tile scan input read
# 165.6 ps once routed against the tile view's 150 ps
export ECO_EXTRACTED_ROUNDS := 2
# The slew limit at SS (ps) of the kit's Liberty and of sign-off's
# electrical check, against which the ECO sizes up the drivers of the nets
# that it makes (flow/amphibole_trig/repeaters.tcl)
export ECO_SLEW_LIMIT := 320
# Setup on the merger's loop read -34.7 ps on the extracted top against
# -7.1 ps at global route (r11). Sizing is repaired with a margin (ps) for
# the new pin shapes' wiring, which took 11.0 ps from the estimate in r16 and
# 22.6 ps in r19.
export ECO_SETUP_MARGIN := 25
export ECO_SETUP_ITERATIONS := 100
# The ECO's route then took 19.0 ps from the repair's estimate on the channel
# path into port 5's slot ages (r36: +15.0 ps before the route, -4.0 ps on the
# extracted layout), since the repair's new buffers and resized cells are
# estimated before they are routed. As in the tile's final stage, LVT cells
# are then swapped for their SLVT twins on the extracted parasitics, to this
# setup slack (ps); a twin keeps the footprint and pins, so no wire changes.
export ECO_VT_MARGIN := 10
# The ECO's router starts from the markers of the touched nets' new wires
# (4,207 in r16, 11,616 in r15 after 1,700 touched nets) and three passes
# left 5,240 in r15, so it runs until it converges
export ECO_DROUTE_END_ITERATION := 24
# Clock insertion from a tile's clk_core pin to its MAC input registers,
# which the tile's views give for each corner. The in-frame flags are
# balanced to it.
# The tree stage reads them from the views that the top starts from, and the
# ECO, which times the top against the routed tile's views, from those.
export TILE_INSERTION_SS := $(TILE_VIEW_DIR)/port_tile_ss.insertion
export TILE_INSERTION_FF := $(TILE_VIEW_DIR)/port_tile_ff.insertion
TILE_FINAL_VIEWS := $(TILE_FINAL_VIEW_DIR)/port_tile_ss.insertion $(TILE_FINAL_VIEW_DIR)/port_tile_ff.insertion \
                    $(TILE_FINAL_VIEW_DIR)/port_tile_ss.lib $(TILE_FINAL_VIEW_DIR)/port_tile_ff.lib
export ECO_COLUMN_BUFFERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                             BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Sizes of the column clocks' edge drivers, which drive the column wires
export ECO_COLUMN_DRIVERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                             BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Bounds at SS (ps) on the column registers' clock pins, for sign-off's 60 ps
# at TT (r26: 49.3 ps at TT where the same pins read about 67 ps at SS), and
# on the column wire at the column buffer's input
export ECO_COLUMN_CLOCK_SLEW := 70
export ECO_COLUMN_WIRE_SLEW := 200
# The rule of the signal nets across a tile stack, on the channel's layers
# (flow/amphibole_trig/channels.tcl)
export CHANNEL_NDR_LAYERS := M4:M7
export CHANNEL_NDR_SPACING := 3
ECO_SETTINGS := ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_EXTRACTED_ROUNDS ECO_SLEW_LIMIT ECO_SETUP_MARGIN ECO_SETUP_ITERATIONS ECO_VT_MARGIN \
                ECO_COLUMN_BUFFERS ECO_COLUMN_DRIVERS ECO_COLUMN_CLOCK_SLEW ECO_COLUMN_WIRE_SLEW SETUP_MARGIN MAX_UTILIZATION ECO_DROUTE_END_ITERATION FILL_CELLS \
                CHANNEL_BLOCKED_LAYERS CHANNEL_GUIDE_LIMIT CHANNEL_NDR_LAYERS CHANNEL_NDR_SPACING ROUTE_LAYER_ADJUSTMENT SIGNAL_LAYERS \
                FINAL_IMAGE_RESOLUTION
EXTRA_GDS := $(TILE_BUILD_DIR)/9_final.gds
