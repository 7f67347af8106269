# Hand-off views for chip integration, from the signed-off databases of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
# The tile's last stage. Before a final stage exists, its routed database
# (8_route) may stand in, with a DEF, netlist, SPEF and GDS written beside it.
TILE_FINAL_STAGE ?= 9_final
# The manifest names the run and the commit that it was built from
RUN_NAME ?=
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),+changes)

H := $(HANDOFF_DIR)
# The routed tile's views, from the same databases as its GDS, netlist and
# SPEF. The tree stage's views, which the top's stages read up to its final
# stage, had been taken here until r26.
HANDOFF_TILE_VIEWS ?= $(TILE_FINAL_VIEW_DIR)
HANDOFF_TILE := $(TILE_BUILD_DIR)/$(TILE_FINAL_STAGE)
HANDOFF_TOP := $(TOP_BUILD_DIR)/$(TOP_FINAL_STAGE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func port_off scan_shift
STA ?= sta
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

# Files taken as they are, each as FILE=SOURCE
# The top's come first, since they have no rule here: where they are missing,
# make stops before it starts any stage of the tile.
HANDOFF_COPIES := gds/amphibole_trig.gds=$(HANDOFF_TOP).gds gds/port_tile.gds=$(HANDOFF_TILE).gds \
                  netlist/amphibole_trig.v=$(HANDOFF_TOP).v netlist/port_tile.v=$(HANDOFF_TILE).v \
                  spef/amphibole_trig.spef=$(HANDOFF_TOP).spef spef/port_tile.spef=$(HANDOFF_TILE).spef \
                  lef/port_tile.lef=$(HANDOFF_TILE_VIEWS)/port_tile.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),lib/port_tile_$(corner).lib=$(HANDOFF_TILE_VIEWS)/port_tile_$(corner).lib) \
                  upf/amphibole_trig.upf=upf/amphibole_trig.upf upf/port_tile.upf=upf/port_tile.upf

# Files written here, each with its main sources
HANDOFF_WRITTEN := netlist/port_tile.pg.v=$(HANDOFF_TILE).odb netlist/amphibole_trig.pg.v=$(HANDOFF_TOP).odb \
                   netlist/amphibole_trig_flat.v=$(HANDOFF_TILE).v,$(HANDOFF_TOP).v \
                   lef/amphibole_trig.lef=$(HANDOFF_TOP).odb \
                   $(foreach corner,$(HANDOFF_CORNERS),\
                     lib/amphibole_trig_$(corner).lib=$(HANDOFF_TOP).odb,$(HANDOFF_TOP).spef,constraints/amphibole_trig/view.sdc) \
                   $(foreach mode,$(HANDOFF_MODES),\
                     sdc/amphibole_trig_$(mode).sdc=constraints/amphibole_trig/$(mode).sdc,$(HANDOFF_TOP).odb,$(HANDOFF_TOP).spef) \
                   pins/port_tile.pins=$(HANDOFF_TILE).odb pins/amphibole_trig.pins=$(HANDOFF_TOP).odb \
                   bumps/amphibole_trig.bumps=$(TOP_BUILD_DIR)/bumps.toml

handoff_file = $(H)/$(firstword $(subst =, ,$(1)))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(call handoff_file,$(entry)))

.PHONY: handoff handoff-check handoff-cases
handoff: $(H)/manifest.txt

$(H)/manifest.txt $(H)/contents.txt &: $(HANDOFF_FILES) flow/handoff/manifest.py FORCE
	$(PYTHON_EXE) flow/handoff/manifest.py --dir $(H) --run '$(or $(RUN_NAME),not named)' --commit '$(HANDOFF_COMMIT)' \
	  $(HANDOFF_COPIES) $(HANDOFF_WRITTEN)
	@cat $(H)/contents.txt

# copies
define handoff_copy
$(H)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst =, ,$(entry))),$(word 2,$(subst =, ,$(entry))))))

$(HANDOFF_WORK):
	mkdir -p $@

# netlists
$(H)/netlist/port_tile.pg.v: $(HANDOFF_TILE).odb flow/handoff/netlist.tcl | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(HANDOFF_OPENROAD) -threads 1 flow/handoff/netlist.tcl > $(HANDOFF_WORK)/port_tile.pg.log 2>&1 || \
	  (tail -20 $(HANDOFF_WORK)/port_tile.pg.log; exit 1)
$(H)/netlist/amphibole_trig.pg.v: $(HANDOFF_TOP).odb flow/handoff/netlist.tcl | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@ $(HANDOFF_OPENROAD) -threads 1 flow/handoff/netlist.tcl > $(HANDOFF_WORK)/amphibole_trig.pg.log 2>&1 || \
	  (tail -20 $(HANDOFF_WORK)/amphibole_trig.pg.log; exit 1)

# The tile's module ahead of the top, so that a reader links both levels from one file
$(H)/netlist/amphibole_trig_flat.v: $(HANDOFF_TILE).v $(HANDOFF_TOP).v flow/handoff/flat_link.tcl $(LIBS_SS) | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	(echo "// amphibole_trig with its port_tile module, joined by flow/handoff.mk from $(HANDOFF_TILE).v and $(HANDOFF_TOP).v"; \
	  cat $(HANDOFF_TILE).v $(HANDOFF_TOP).v) > $@
	HANDOFF_FLAT=$@ HANDOFF_LIBS='$(LIBS_SS)' HANDOFF_TOP=amphibole_trig HANDOFF_TILE=port_tile HANDOFF_TILE_COUNT=8 \
	HANDOFF_PHYSICAL_CELLS='$(TAP_CELL) $(FILL_CELLS)' $(STA) -no_init -no_splash -threads 1 -exit flow/handoff/flat_link.tcl \
	  > $(HANDOFF_WORK)/flat_link.log 2>&1 || (tail -20 $(HANDOFF_WORK)/flat_link.log; rm -f $@; exit 1)
	@tail -1 $(HANDOFF_WORK)/flat_link.log

# abstract and timing views of the top
# The LEF comes from the flow's own view script, as the tile's does.
$(H)/lef/amphibole_trig.lef: $(HANDOFF_TOP).odb $(FLOW_DIR)/views.tcl | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	TOP=amphibole_trig BUILD_DIR=$(TOP_BUILD_DIR) VIEW_STAGE=$(TOP_FINAL_STAGE) VIEW_DIR=$(@D) VIEW_CORNER=lef \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/views.tcl > $(HANDOFF_WORK)/amphibole_trig_lef.log 2>&1 || \
	  (tail -20 $(HANDOFF_WORK)/amphibole_trig_lef.log; exit 1)

# The view must carry the scan arcs of every chain (scan_in and scan_out bits)
HANDOFF_SCAN_WIDTH := 36
$(H)/lib/amphibole_trig_%.lib: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef constraints/amphibole_trig/view.sdc \
    $(HANDOFF_TILE_VIEWS)/port_tile_%.lib flow/handoff/liberty.tcl flow/handoff/scan_arcs.tcl $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP).odb HANDOFF_SPEF=$(HANDOFF_TOP).spef HANDOFF_SDC=constraints/amphibole_trig/view.sdc \
	HANDOFF_LIB=$@ HANDOFF_AS_READ=$(HANDOFF_WORK)/view_$*.sdc EXTRA_LIBS_SS=$(HANDOFF_TILE_VIEWS)/port_tile_ss.lib EXTRA_LIBS_TT=$(HANDOFF_TILE_VIEWS)/port_tile_tt.lib \
	EXTRA_LIBS_FF=$(HANDOFF_TILE_VIEWS)/port_tile_ff.lib $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl \
	  > $(HANDOFF_WORK)/amphibole_trig_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/amphibole_trig_$*.log; exit 1)
	HANDOFF_LIB=$@ HANDOFF_SCAN_WIDTH=$(HANDOFF_SCAN_WIDTH) $(STA) -no_init -no_splash -threads 1 -exit flow/handoff/scan_arcs.tcl \
	  > $(HANDOFF_WORK)/scan_arcs_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/scan_arcs_$*.log; rm -f $@; exit 1)
	@tail -1 $(HANDOFF_WORK)/scan_arcs_$*.log

# constraints by mode
# Each mode's file is made self-contained on the routed top, then read alone
# in a second session, which must give the same constraints as the source.
$(H)/sdc/amphibole_trig_%.sdc: constraints/amphibole_trig/%.sdc $(wildcard constraints/amphibole_trig/*.sdc) \
    $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef $(HANDOFF_TILE_VIEWS)/port_tile_ss.lib flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl \
    $(LIBS_SS) | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_SDC=$< HANDOFF_DB=$(HANDOFF_TOP).odb HANDOFF_SPEF=$(HANDOFF_TOP).spef HANDOFF_OUT=$@ \
	HANDOFF_AS_READ=$(HANDOFF_WORK)/$*.read.sdc HANDOFF_AS_CHECKED=$(HANDOFF_WORK)/$*.checked.sdc \
	EXTRA_LIBS_SS=$(HANDOFF_TILE_VIEWS)/port_tile_ss.lib $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	HANDOFF_DB=$(HANDOFF_TOP).odb HANDOFF_OUT=$@ \
	HANDOFF_AS_READ=$(HANDOFF_WORK)/$*.read.sdc HANDOFF_AS_CHECKED=$(HANDOFF_WORK)/$*.checked.sdc \
	EXTRA_LIBS_SS=$(HANDOFF_TILE_VIEWS)/port_tile_ss.lib $(HANDOFF_OPENROAD) flow/handoff/sdc_check.tcl \
	  > $(HANDOFF_WORK)/sdc_check_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_check_$*.log; rm -f $@; exit 1)
	@tail -1 $(HANDOFF_WORK)/sdc_check_$*.log

# pin order and bumps
$(H)/pins/port_tile.pins: $(HANDOFF_TILE).odb flow/handoff/pins.tcl | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_PINS=$@ $(HANDOFF_OPENROAD) -threads 1 flow/handoff/pins.tcl > $(HANDOFF_WORK)/port_tile_pins.log 2>&1 || \
	  (tail -20 $(HANDOFF_WORK)/port_tile_pins.log; exit 1)
$(H)/pins/amphibole_trig.pins: $(HANDOFF_TOP).odb flow/handoff/pins.tcl | $(HANDOFF_WORK)
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_PINS=$@ $(HANDOFF_OPENROAD) -threads 1 flow/handoff/pins.tcl > $(HANDOFF_WORK)/amphibole_trig_pins.log 2>&1 || \
	  (tail -20 $(HANDOFF_WORK)/amphibole_trig_pins.log; exit 1)

# The bump grid as flow/bumps.tcl lays it out: pitch, first bump from the
# lower left corner and the pad's half width (um)
BUMP_GRID := --pitch 50 --first 25 --pad-half 8
$(H)/bumps/amphibole_trig.bumps: $(TOP_BUILD_DIR)/bumps.toml flow/handoff/bump_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/bump_map.py $< $@ $(BUMP_GRID)

# Committed copies for readers, which must equal the ones just built
HANDOFF_COMMITTED := doc/handoff/port_tile.pins=pins/port_tile.pins doc/handoff/amphibole_trig.pins=pins/amphibole_trig.pins \
                     doc/handoff/amphibole_trig.bumps=bumps/amphibole_trig.bumps doc/handoff/contents.txt=contents.txt
handoff-check: $(H)/manifest.txt
	sh flow/handoff/compare.sh $(foreach entry,$(HANDOFF_COMMITTED),$(word 1,$(subst =, ,$(entry))) $(H)/$(word 2,$(subst =, ,$(entry))))

# Bad inputs, each of which must fail. Some of them edit the views just built.
handoff-cases: $(H)/manifest.txt $(LIBS_SS) | $(HANDOFF_WORK)
	HANDOFF_CASES_DIR=$(HANDOFF_WORK)/cases HANDOFF_DIR=$(H) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_TOP_DB=$(HANDOFF_TOP).odb HANDOFF_TOP_SPEF=$(HANDOFF_TOP).spef HANDOFF_TILE_DB=$(HANDOFF_TILE).odb \
	HANDOFF_TILE_SPEF=$(HANDOFF_TILE).spef TILE_VIEW_DIR=$(HANDOFF_TILE_VIEWS) LIBS_SS='$(LIBS_SS)' \
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD) STA=$(STA) BUMP_GRID='$(BUMP_GRID)' sh tests/cases/handoff/run.sh
