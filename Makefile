# amphibole-trig implementation

LEVEL ?= port_tile
THREADS ?= 8
export THREADS LEVEL

FLOW_DIR := flow
export FLOW_DIR
TILE_BUILD_DIR ?= build/port_tile
TILE_DESIGN_JSON ?= designs/port_tile.json
TILE_SDC_DIR ?= constraints/port_tile
TOP_BUILD_DIR ?= build/amphibole_trig

include $(FLOW_DIR)/config.mk
include $(FLOW_DIR)/$(LEVEL).mk

# A parent make exports its own BUILD_DIR, which must not leak into another level
ifeq ($(origin BUILD_DIR),environment)
BUILD_DIR := build/$(LEVEL)
endif
BUILD_DIR ?= build/$(LEVEL)
export BUILD_DIR
B := $(BUILD_DIR)
export PLATFORM_DIR

RTL_FILES := $(shell jq -r '.files | join(" ")' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES

LIBS_SS := $(patsubst %.gz,%,$(addprefix $(B)/lib/,$(notdir $(KIT_LIBS_SS))))
LIBS_FF := $(patsubst %.gz,%,$(addprefix $(B)/lib/,$(notdir $(KIT_LIBS_FF))))
LIBS_TT := $(patsubst %.gz,%,$(addprefix $(B)/lib/,$(notdir $(KIT_LIBS_TT))))
SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(B)/lib/,$(notdir $(KIT_LIBS_SYNTH))))
export LIBS_SS LIBS_FF LIBS_TT SYNTH_LIBS

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)
TIME := /usr/bin/time -v

.PHONY: all tile top synth floorplan pdn gpl place views image summary ci-flow test-flow FORCE
.DELETE_ON_ERROR:

all: top

TILE_MAKE = $(MAKE) LEVEL=port_tile BUILD_DIR=$(TILE_BUILD_DIR) DESIGN_JSON=$(TILE_DESIGN_JSON) SDC_DIR=$(TILE_SDC_DIR)

tile:
	$(TILE_MAKE) place views image

top: tile
	$(MAKE) LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) place image

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
gpl: $(B)/4_gpl.odb
place: $(B)/5_place.odb

$(B) $(B)/lib $(B)/views:
	mkdir -p $@

# Run-time copies of the kit's Liberty, unpacked
$(B)/lib/%.lib: $(NLDM_DIR)/%.lib.gz | $(B)/lib
	gunzip -c $< > $@
$(B)/lib/%.lib: $(NLDM_DIR)/%.lib | $(B)/lib
	cp $< $@

# Stage inputs by content
# Every SDC of the level counts, since the flow's SDC sources the others
SDC_INPUTS := $(sort $(wildcard $(SDC_DIR)/*.sdc)) /opt/signoff/sdc.tcl
STAGE_FILES := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/checks.tcl $(SDC_INPUTS) $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF)
STAGE_WORDS = '$(TOOL_VERSIONS)' $(foreach v,$(COMMON_SETTINGS) $(1),'$(v)=$($(v))')
COMMON_SETTINGS := TOP LEVEL TECH_LEF CELL_LEFS KIT_LIBS_SS KIT_LIBS_FF PLACE_DONT_USE SLVT_CELLS OCV_DERATE \
                   SIGNAL_LAYERS CLOCK_LAYERS POWER_NETS GROUND_NETS SITE TAP_CELL TIE_HI TIE_LO

$(B)/1_synth.hash: $(DESIGN_JSON) $(RTL_FILES) FORCE | $(B)
	@$(FLOW_DIR)/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl -- \
	  '$(TOOL_VERSIONS)' $(foreach v,TOP KIT_LIBS_SYNTH $(SYNTH_SETTINGS),'$(v)=$($(v))')
$(B)/2_floorplan.hash: $(B)/1_synth.v $(EXTRA_LEFS) $(EXTRA_LIBS_SS) FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/$(LEVEL)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl \
	  $(STAGE_FILES) -- $(call STAGE_WORDS,$(FLOORPLAN_SETTINGS))
$(B)/3_pdn.hash: $(B)/2_floorplan.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(LEVEL)/pdn.tcl $(STAGE_FILES) -- \
	  $(call STAGE_WORDS,$(PDN_SETTINGS))
$(B)/4_gpl.hash: $(B)/3_pdn.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/global_place.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(PLACE_SETTINGS))
$(B)/5_place.hash: $(B)/4_gpl.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/place.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(PLACE_SETTINGS))

# Stages
$(B)/1_synth.v: $(B)/1_synth.hash $(SYNTH_LIBS)
	@echo "synthesis of $(TOP) in $(B)"
	@rm -f $@
	$(TIME) $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(B)/1_synth.log 2>&1 || (tail -20 $(B)/1_synth.log; exit 1)

$(B)/%.odb: $(B)/%.hash $(LIBS_SS) $(LIBS_FF)
	@echo "stage $* of $(TOP) in $(B)"
	@rm -f $@
	$(TIME) $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/$(STAGE_SCRIPT_$*) > $(B)/$*.log 2>&1 || \
	  (tail -30 $(B)/$*.log; exit 1)

# Views of the placed block for the level above
VIEWS := $(B)/views/$(TOP).lef $(B)/views/$(TOP)_ss.lib $(B)/views/$(TOP)_ff.lib $(B)/views/$(TOP)_tt.lib
views: $(VIEWS)

$(B)/views/views.hash: $(B)/5_place.odb FORCE | $(B)/views
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/views.tcl $(VIEW_SDC) $(STAGE_FILES) -- $(call STAGE_WORDS,VIEW_SDC)
$(B)/views/$(TOP).lef: $(B)/views/views.hash
	VIEW_CORNER=lef $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(B)/views/lef.log 2>&1 || \
	  (tail -30 $(B)/views/lef.log; exit 1)
$(B)/views/$(TOP)_%.lib: $(B)/views/views.hash $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(B)/views/$*.log 2>&1 || \
	  (tail -30 $(B)/views/$*.log; exit 1)

# The top reads the placed tile through its views, built by the tile's own rules
ifneq ($(LEVEL),port_tile)
$(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF) &: FORCE
	$(TILE_MAKE) views
endif

# Layout picture of the placed level
image: $(B)/layout.png

$(B)/image.hash: $(B)/5_place.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/image.tcl -- 'IMAGE_RESOLUTION=$(IMAGE_RESOLUTION)'
$(B)/layout.png: $(B)/image.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/image.tcl > $(B)/image.log 2>&1 || \
	  (tail -30 $(B)/image.log; exit 1)

summary:
	@$(FLOW_DIR)/summary.sh $(B)

# Flow checks: the tile through global placement, and every bad case seen to fail
FLOW_CASES := $(sort $(wildcard tests/cases/flow/*.tcl))

ci-flow:
	$(TILE_MAKE) gpl
	$(TILE_MAKE) test-flow

test-flow: $(LIBS_SS)
	mkdir -p $(B)/cases
	BUILD_DIR=$(B)/cases OPENROAD=$(OPENROAD) $(FLOW_DIR)/check_cases.sh $(FLOW_CASES)

STAGE_SCRIPT_2_floorplan := floorplan.tcl
STAGE_SCRIPT_3_pdn := pdn.tcl
STAGE_SCRIPT_4_gpl := global_place.tcl
STAGE_SCRIPT_5_place := place.tcl

FORCE:

# Project benches in Verilator (sign-off runs them itself)
.PHONY: sim sim-tile sim-top ci
sim: sim-tile sim-top
sim-tile:
	$(MAKE) -f tb/sim.mk sim-tile
sim-top:
	$(MAKE) -f tb/top_sim.mk sim-top

# Landing checks
ci:
	sh scripts/ci.sh

# Back end: scan chains, clock tree, routing, fill and GDS
.PHONY: scan cts route final gds backend
scan: $(B)/6_scan.odb
cts: $(B)/7_cts.odb
route: $(B)/8_route.odb
final: $(B)/9_final.odb
gds: $(B)/9_final.gds
backend: gds

$(B)/6_scan.hash: $(B)/5_place.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/scan_stitch.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(SCAN_SETTINGS))
$(B)/7_cts.hash: $(B)/6_scan.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/cts.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(CTS_SETTINGS))
$(B)/8_route.hash: $(B)/7_cts.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/route.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(ROUTE_SETTINGS))
$(B)/9_final.hash: $(B)/8_route.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/final.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(FINAL_SETTINGS))

STAGE_SCRIPT_6_scan := scan_stitch.tcl
STAGE_SCRIPT_7_cts := cts.tcl
STAGE_SCRIPT_8_route := route.tcl
STAGE_SCRIPT_9_final := final.tcl

# save_image needs no display
$(B)/9_final.odb: export QT_QPA_PLATFORM := offscreen

# The platform's layer map with every LEF by absolute path, since KLayout
# otherwise looks for them beside the DEF and drops the vias with a warning
KLAYOUT_LEFS := $(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)
$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(B)
	sed 's|<lef-files>.*</lef-files>|$(KLAYOUT_LEFS)|' $< > $@

$(B)/9_final.gds: $(B)/9_final.odb $(B)/klayout.lyt $(KIT_GDS)
	@rm -f $@
	$(TIME) $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(B)/9_final.def -rd in_files='$(KIT_GDS)' \
	  -rd tech_file=$(B)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/9_final.gds.log 2>&1 || (tail -30 $(B)/9_final.gds.log; exit 1)
	@if grep -q 'WARN\|ERROR' $(B)/9_final.gds.log; then grep 'WARN\|ERROR' $(B)/9_final.gds.log | head; exit 1; fi
