# amphibole-trig implementation

LEVEL ?= port_tile
THREADS ?= 8
export THREADS LEVEL

FLOW_DIR := flow
export FLOW_DIR
TILE_BUILD_DIR ?= build/port_tile
# The top's stages up to its final stage read the tile's views of its clock
# tree stage (TILE_VIEW_STAGE, TILE_VIEW_DIR), so that the top is built while
# the tile routes. Its routed ECO, GDS and sign-off read the routed tile's
# views (TILE_FINAL_VIEW_DIR): a top balanced to the global-route views was 27
# ps off the routed tile's insertion (run r9), and the ECO balances the column
# clocks to the routed one.
TILE_VIEW_STAGE ?= 7_cts
TILE_VIEW_DIR ?= $(TILE_BUILD_DIR)/views_cts
TILE_FINAL_VIEW_DIR := $(TILE_BUILD_DIR)/views
export TILE_FINAL_VIEW_DIR
TILE_DESIGN_JSON ?= designs/port_tile.json
TILE_SDC_DIR ?= constraints/port_tile
TOP_BUILD_DIR ?= build/amphibole_trig
# The top's last stage is its routed ECO, whose database the GDS, the sign-off
# and the own checks read; the tile ends with its final stage.
TOP_FINAL_STAGE := 10_eco
FINAL_STAGE ?= 9_final

include $(FLOW_DIR)/config.mk
# A parent make of the other level exports that level's settings, which must
# not reach this level's stages: under make signoff, whose own make reads the
# tile's settings, the top's scan stage built the tile's scan enable tree and
# its final stage made the tile's threshold swaps (run r29). Settings that a
# level file exports and that came from the environment are dropped before
# the level's own file is read; those given on the command line stay.
# VIEW_STAGE and VIEW_DIR, which this file exports with defaults, go too.
LEVEL_EXPORTS := $(sort VIEW_STAGE VIEW_DIR \
  $(shell sed -n 's/^export \([A-Z_0-9]*\) *[:?+]*=.*/\1/p' $(FLOW_DIR)/port_tile.mk $(FLOW_DIR)/amphibole_trig.mk))
$(foreach name,$(LEVEL_EXPORTS),$(if $(filter environment,$(origin $(name))),$(eval undefine $(name))))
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

TILE_MAKE = $(MAKE) LEVEL=port_tile BUILD_DIR=$(TILE_BUILD_DIR) DESIGN_JSON=$(TILE_DESIGN_JSON) SDC_DIR=$(TILE_SDC_DIR) \
            VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_VIEW_DIR)

tile:
	$(TILE_MAKE) gds image
	$(TILE_MAKE) views VIEW_STAGE=9_final VIEW_DIR=$(TILE_FINAL_VIEW_DIR)

# The tile through its tree stage, with the views that the top starts from
tile-early:
	$(TILE_MAKE) views

top: tile
	$(MAKE) LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) place image

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
gpl: $(B)/4_gpl.odb
place: $(B)/5_place.odb

# The views come from the routed block, or from an earlier stage where a run
# stops there (CI: VIEW_STAGE=5_place) or the top starts early (8_grt, with
# VIEW_DIR set apart so that the routed views keep their own folder)
VIEW_STAGE ?= 9_final
VIEW_DIR ?= $(B)/views
export VIEW_STAGE VIEW_DIR

$(B) $(B)/lib $(VIEW_DIR):
	mkdir -p $@

# Run-time copies of the kit's Liberty, unpacked
$(B)/lib/%.lib: $(NLDM_DIR)/%.lib.gz | $(B)/lib
	gunzip -c $< > $@
$(B)/lib/%.lib: $(NLDM_DIR)/%.lib | $(B)/lib
	cp $< $@

# Stage inputs by content
# Every SDC of the level counts, since the flow's SDC sources the others, and
# so does the level's power intent, from which every stage checks its supply rules
SDC_INPUTS := $(sort $(wildcard $(SDC_DIR)/*.sdc)) /opt/signoff/sdc.tcl
STAGE_FILES := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/mirror.tcl $(FLOW_DIR)/$(LEVEL)/supplies.tcl $(UPF_FILE) $(FLOW_DIR)/fanout_tree.tcl $(SDC_INPUTS) $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF) \
               $(LEVEL_STAGE_FILES)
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
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(LEVEL)/pdn.tcl $(UPF_FILE) $(STAGE_FILES) -- \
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
VIEWS := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib $(VIEW_DIR)/$(TOP)_tt.lib
# A view with a clock tree also gives the insertion to the port registers
ifneq ($(VIEW_INSERTION_PORTS),)
ifneq ($(filter 7_cts 8_grt 9_final,$(VIEW_STAGE)),)
VIEWS += $(VIEW_DIR)/$(TOP)_ss.insertion $(VIEW_DIR)/$(TOP)_ff.insertion
endif
endif
views: $(VIEWS)

VIEW_INPUTS := $(B)/$(VIEW_STAGE).odb $(if $(filter 9_final,$(VIEW_STAGE)),$(B)/9_final.spef)
$(VIEW_DIR)/views.hash: $(VIEW_INPUTS) FORCE | $(VIEW_DIR)
	@$(FLOW_DIR)/stamp.sh $@ $(VIEW_INPUTS) $(FLOW_DIR)/views.tcl $(VIEW_SDC) $(STAGE_FILES) -- \
	  $(call STAGE_WORDS,VIEW_SDC VIEW_STAGE VIEW_INSERTION_PORTS VIEW_INPUT_TRANSITION)
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/views.hash
	VIEW_CORNER=lef $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/lef.log 2>&1 || \
	  (tail -30 $(VIEW_DIR)/lef.log; exit 1)
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/views.hash $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/$*.log 2>&1 || \
	  (tail -30 $(VIEW_DIR)/$*.log; exit 1)
# The clock insertion to the port registers comes with each corner's view
$(VIEW_DIR)/$(TOP)_%.insertion: $(VIEW_DIR)/$(TOP)_%.lib
	@test -s $@ || (echo "no clock insertion in $@: its view's session wrote none"; exit 1)

# The top reads the tile through its views, built by the tile's own rules
ifneq ($(LEVEL),port_tile)
$(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF) $(TILE_INSERTION_SS) $(TILE_INSERTION_FF) &: FORCE
	$(TILE_MAKE) views
$(TILE_FINAL_VIEWS) &: FORCE
	$(TILE_MAKE) views VIEW_STAGE=9_final VIEW_DIR=$(TILE_FINAL_VIEW_DIR)
# The ECO's own settings are private, since a target's variables otherwise
# pass to its prerequisites and change the stamps of every earlier stage
$(B)/10_eco.odb: private export EXTRA_LIBS_SS := $(TILE_FINAL_VIEW_DIR)/port_tile_ss.lib
$(B)/10_eco.odb: private export EXTRA_LIBS_FF := $(TILE_FINAL_VIEW_DIR)/port_tile_ff.lib
$(B)/10_eco.odb: private export TILE_INSERTION_SS := $(TILE_FINAL_VIEW_DIR)/port_tile_ss.insertion
$(B)/10_eco.odb: private export TILE_INSERTION_FF := $(TILE_FINAL_VIEW_DIR)/port_tile_ff.insertion
$(EXTRA_GDS): FORCE
	$(TILE_MAKE) gds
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

# Two build folders compared stage by stage, for instance two clean builds
# of one commit, which must give the same databases. COMPARE_FLAGS may
# choose levels and a last stage (--level amphibole_trig --last 7_cts).
.PHONY: compare-builds compare-cases
compare-builds:
	@test -n "$(BUILD_A)" && test -n "$(BUILD_B)" || (echo "compare-builds: give BUILD_A and BUILD_B"; exit 1)
	python3 scripts/compare_builds.py $(BUILD_A) $(BUILD_B) $(COMPARE_FLAGS)
compare-cases:
	bash scripts/compare_cases.sh

# Both levels to GDS with their views, in the order and at the thread counts
# of make signoff but without sign-off, as the second build to compare
.PHONY: levels levels-tile
levels:
	@mkdir -p build/signoff
	$(MAKE) tile-early THREADS=$(TILE_THREADS)
	$(MAKE) -j2 levels-tile signoff-top-build
	$(MAKE) signoff-top-eco
levels-tile:
	$(MAKE) tile THREADS=$(TILE_THREADS)

# Back end: scan chains, clock tree, routing, fill and GDS
.PHONY: scan cts route final eco gds backend
scan: $(B)/6_scan.odb
cts: $(B)/7_cts.odb
route: $(B)/8_route.odb
final: $(B)/9_final.odb
eco: $(B)/10_eco.odb
gds: $(B)/$(FINAL_STAGE).gds
backend: gds

$(B)/6_scan.hash: $(B)/5_place.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/scan_stitch.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(SCAN_SETTINGS))
CTS_SCRIPT ?= cts.tcl
$(B)/7_cts.hash: $(B)/6_scan.odb $(CTS_FILES) FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/$(CTS_SCRIPT) $(CTS_FILES) $(STAGE_FILES) -- $(call STAGE_WORDS,$(CTS_SETTINGS))
ROUTE_SCRIPT ?= route.tcl
$(B)/8_route.hash: $(B)/7_cts.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/$(ROUTE_SCRIPT) $(ROUTE_FILES) $(STAGE_FILES) -- $(call STAGE_WORDS,$(ROUTE_SETTINGS))
$(B)/9_final.hash: $(B)/8_route.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(FLOW_DIR)/final.tcl $(FLOW_DIR)/repair_route.tcl $(FLOW_DIR)/extracted_repair.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/vt_repair.tcl $(FLOW_DIR)/vt_apply.tcl $(STAGE_FILES) -- $(call STAGE_WORDS,$(FINAL_SETTINGS))
$(B)/10_eco.hash: $(B)/9_final.odb $(TILE_FINAL_VIEWS) FORCE
	@$(FLOW_DIR)/stamp.sh $@ $< $(B)/9_final.spef $(TILE_FINAL_VIEWS) $(FLOW_DIR)/$(ECO_SCRIPT) $(ECO_FILES) $(STAGE_FILES) -- $(call STAGE_WORDS,$(ECO_SETTINGS))

STAGE_SCRIPT_6_scan := scan_stitch.tcl
STAGE_SCRIPT_7_cts = $(CTS_SCRIPT)
STAGE_SCRIPT_8_route = $(ROUTE_SCRIPT)
STAGE_SCRIPT_9_final := final.tcl
STAGE_SCRIPT_10_eco = $(ECO_SCRIPT)
$(B)/9_final.def $(B)/9_final.v $(B)/9_final.spef: $(B)/9_final.odb ;
$(B)/10_eco.def $(B)/10_eco.v $(B)/10_eco.spef: $(B)/10_eco.odb ;
$(B)/8_grt.odb: $(B)/8_route.odb ;

# save_image needs no display
$(B)/9_final.odb $(B)/10_eco.odb: export QT_QPA_PLATFORM := offscreen

# The platform's layer map with every LEF by absolute path, since KLayout
# otherwise looks for them beside the DEF and drops the vias with a warning.
# The tile's LEF gives its size, without which a mirrored tile lands one
# tile width off its place (run r9).
KLAYOUT_LEFS := $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS),<lef-files>$(abspath $(lef))</lef-files>)
$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(EXTRA_LEFS) | $(B)
	sed 's|<lef-files>.*</lef-files>|$(KLAYOUT_LEFS)|' $< > $@

$(B)/$(FINAL_STAGE).gds: $(B)/$(FINAL_STAGE).odb $(B)/klayout.lyt $(KIT_GDS) $(EXTRA_GDS)
	@rm -f $@
	$(TIME) $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(B)/$(FINAL_STAGE).def -rd in_files='$(KIT_GDS) $(EXTRA_GDS)' \
	  -rd tech_file=$(B)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/$(FINAL_STAGE).gds.log 2>&1 || (tail -30 $(B)/$(FINAL_STAGE).gds.log; exit 1)
	@if grep -q 'WARN\|ERROR' $(B)/$(FINAL_STAGE).gds.log; then grep 'WARN\|ERROR' $(B)/$(FINAL_STAGE).gds.log | head; exit 1; fi

# Sign-off feed points under the top's bumps, from its power grid. The
# configuration includes the committed copy, which must equal a fresh one.
.PHONY: bumps
bumps: $(TOP_BUILD_DIR)/bumps.toml
	cmp $< signoff/amphibole_trig.bumps.toml || \
	  (echo "signoff/amphibole_trig.bumps.toml differs from the grid: copy $< over it"; exit 1)
$(TOP_BUILD_DIR)/bumps.toml: $(TOP_BUILD_DIR)/3_pdn.odb $(FLOW_DIR)/bumps.tcl
	BUMPS_TOML=$@ BUILD_DIR=$(TOP_BUILD_DIR) TILE_MASTER=port_tile $(OPENROAD) -no_init -no_splash -exit \
	  $(FLOW_DIR)/bumps.tcl > $(TOP_BUILD_DIR)/bumps.log 2>&1 || (tail -20 $(TOP_BUILD_DIR)/bumps.log; exit 1)

# Sign-off of both levels from a clean checkout: the tile and the top to GDS,
# `signoff` on each, then the project's own checks. Every step runs, and the
# summary lists those that failed.
-include tb/fourstate.mk tb/scan.mk tb/power.mk scripts/reports.mk scripts/flat.mk
include flow/handoff.mk

ROUTED_NETLISTS := TOP_NETLIST=$(TOP_BUILD_DIR)/$(TOP_FINAL_STAGE).v TILE_NETLIST=$(TILE_BUILD_DIR)/9_final.v
# The own checks fall in three groups: the tile's alone, run once the tile is
# routed; those on both routed netlists and the hand-off views, run beside the
# top's sign-off; and those that read sign-off's reports, run after it.
OWN_TILE_CHECKS := scan-tile
OWN_NETLIST_CHECKS := upf-check bumps floorplan-top floorplan-top-cases fourstate-reset fourstate-tile-x fourstate-cases \
              scan-top scan-cases power-netlist power-cases flat-timing port-skew flat-cases handoff-check handoff-cases
OWN_REPORT_CHECKS := ir-sum slvt-share utilization reports-cases
OWN_CHECKS := $(OWN_TILE_CHECKS) $(OWN_NETLIST_CHECKS) $(OWN_REPORT_CHECKS)
# own-CHECK is a pattern, so it is not phony (make would skip the pattern)
.PHONY: signoff signoff-tile signoff-top upf-check floorplan-top floorplan-top-cases

# The tile goes through its tree stage first, and the top is then built to its
# final stage on those views while the tile routes and is signed off. The
# top's routed ECO and GDS follow, then the hand-off views, and the top's
# sign-off runs beside the own checks on the routed netlists. Thread and job
# counts are pinned, since the router's result depends on them; they keep
# the machine's 15 cores busy without oversubscribing them.
TILE_THREADS ?= 8
TOP_THREADS ?= 6
SIGNOFF_JOBS ?= 6
TILE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 9
OWN_JOBS ?= 4
FLAT_SIGNOFF_JOBS ?= 1
# Flags of both levels' sign-off runs: --record after a change that moves the
# figures (then commit runs/signoff.csv), --release for a release
SIGNOFF_FLAGS ?=
# Each step's line in build/signoff/times.txt: name, start and end (epoch seconds)
SIGNOFF_TIMED = s=$$(date +%s); $(2); rc=$$?; echo "$(1) $$s $$(date +%s)" >> build/signoff/times.txt; exit $$rc

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/own.txt build/signoff/times.txt
	@echo "start $$(date +%s) $$(date +%s)" >> build/signoff/times.txt
	@$(call SIGNOFF_TIMED,tile-early,$(MAKE) tile-early THREADS=$(TILE_THREADS))
	$(MAKE) -j2 signoff-tile-side signoff-top-build
	-@$(call SIGNOFF_TIMED,top-eco-gds,$(MAKE) signoff-top-eco)
# The hand-off views come before the top's sign-off, since sign-off compares
# the committed pin order and bump map with them
	@($(call SIGNOFF_TIMED,handoff,$(MAKE) handoff > build/signoff/handoff.log 2>&1)); \
	if [ $$? -eq 0 ]; then echo "pass  handoff" >> build/signoff/own.txt; \
	else echo "FAIL  handoff (build/signoff/handoff.log)" >> build/signoff/own.txt; fi
	-$(MAKE) -j2 signoff-top-side signoff-own-netlists
	-@$(call SIGNOFF_TIMED,own-reports,$(MAKE) $(OWN_REPORT_CHECKS:%=own-%))
	@echo "signoff: tile  $$(tail -n 1 build/signoff/port_tile.log)"
	@echo "signoff: top   $$(tail -n 1 build/signoff/amphibole_trig.log)"
	@sort -k2 build/signoff/own.txt
	@sh scripts/build_times.sh
	@! grep -q "^FAIL" build/signoff/own.txt && grep -q "SIGNOFF \(PASS\|OPEN\)" build/signoff/port_tile.log && \
	  grep -q "SIGNOFF \(PASS\|OPEN\)" build/signoff/amphibole_trig.log

.PHONY: tile-early signoff-tile-side signoff-top-build signoff-top-eco signoff-top-side signoff-own-netlists
# The tile to GDS and its routed views, its pin order for the hand-off, its
# sign-off and its own checks, beside the top's build
signoff-tile-side:
	@$(call SIGNOFF_TIMED,tile-route-final,$(MAKE) tile THREADS=$(TILE_THREADS))
	$(MAKE) $(H)/pins/port_tile.pins
	-@$(call SIGNOFF_TIMED,tile-signoff,$(MAKE) signoff-tile SIGNOFF_JOBS=$(TILE_SIGNOFF_JOBS))
	-@$(call SIGNOFF_TIMED,own-tile,$(MAKE) $(OWN_TILE_CHECKS:%=own-%))
signoff-top-build:
	@$(call SIGNOFF_TIMED,top-to-final,$(MAKE) LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) final 'TILE_MAKE=:' THREADS=$(TOP_THREADS))
signoff-top-eco:
	$(MAKE) LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) gds 'TILE_MAKE=:' THREADS=$(TOP_THREADS)
signoff-top-side:
	-@$(call SIGNOFF_TIMED,top-signoff,$(MAKE) signoff-top SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS))
signoff-own-netlists:
	-@$(call SIGNOFF_TIMED,own-netlists,$(MAKE) -j$(OWN_JOBS) $(OWN_NETLIST_CHECKS:%=own-%))

# One own check on the routed netlists, its log kept and its verdict added to
# build/signoff/own.txt. Checks that share a build folder run in turn. Beside
# the top's sign-off (about 25 GB) the checks are the first that the kernel
# ends if memory runs out (a flat timing session takes about 5.5 GB).
own-%:
	@echo 500 > /proc/self/oom_score_adj 2>/dev/null || true; \
	if $(MAKE) $* $(ROUTED_NETLISTS) FLAT_JOBS=$(FLAT_SIGNOFF_JOBS) > build/signoff/$*.log 2>&1; \
	then echo "pass  $*" >> build/signoff/own.txt; else echo "FAIL  $* (build/signoff/$*.log)" >> build/signoff/own.txt; fi
own-port-skew own-flat-cases: own-flat-timing

signoff-tile:
	@mkdir -p build/signoff
	signoff run signoff/port_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/port_tile 2>&1 | tee build/signoff/port_tile.log
signoff-top:
	@mkdir -p build/signoff
	signoff run signoff/amphibole_trig.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/amphibole_trig 2>&1 | \
	  tee build/signoff/amphibole_trig.log

top-gds: tile
	$(MAKE) LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) gds

# Power intent against the top's routed netlist
upf-check: $(TOP_BUILD_DIR)/$(TOP_FINAL_STAGE).v
	python3 scripts/check_upf.py --upf upf/amphibole_trig.upf --netlist $< --tile-upf upf/port_tile.upf

# The environment that the top's stage scripts get under a make of the tile's
# level, as under make signoff (scripts/check_level_env.sh)
.PHONY: level-env-parent level-env-child
level-env-parent:
	@$(MAKE) -s --no-print-directory LEVEL=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) DESIGN_JSON=design.json \
	  SDC_DIR=constraints/amphibole_trig $(LEVEL_ENV_ARGS) level-env-child
level-env-child:
	@env

# Floorplan and scan targets on the top's placement once its chains are
# stitched, and the check's bad cases on that database. CI places no top, so it
# runs the same check on the tile alone.
FLOORPLAN_TOP_DB ?= $(TOP_BUILD_DIR)/6_scan.odb
floorplan-top:
	CHECK_LEVEL=amphibole_trig CHECK_DB=$(FLOORPLAN_TOP_DB) $(OPENROAD) -exit -no_init -no_splash -threads 2 \
	  scripts/check_floorplan.tcl
floorplan-top-cases:
	THREADS=2 bash scripts/check_floorplan_cases.sh amphibole_trig $(FLOORPLAN_TOP_DB)
