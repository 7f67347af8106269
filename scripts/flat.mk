# Flat timing across the tile boundary, and the port registers' clocks

FLAT_MK := $(lastword $(MAKEFILE_LIST))
ifndef KIT_LIBS_SS
include flow/config.mk
endif

STA ?= sta
FLAT_DIR ?= build/flat
FLAT_LIB_DIR ?= build/flat/lib
FLAT_JOBS ?= 3

# inputs
FLAT_TILE_NETLIST ?= build/port_tile/9_final.v
FLAT_TILE_SPEF ?= build/port_tile/9_final.spef
TOP_FINAL_STAGE ?= 10_eco
FLAT_TOP_NETLIST ?= build/amphibole_trig/$(TOP_FINAL_STAGE).v
FLAT_TOP_SPEF ?= build/amphibole_trig/$(TOP_FINAL_STAGE).spef
FLAT_SDC_DIR ?= constraints/amphibole_trig
FLAT_TOP ?= amphibole_trig
FLAT_MODES ?= func port_off scan_shift
FLAT_CORNERS ?= ss ff
FLAT_TILE_MASTER ?= port_tile
FLAT_TILE_COUNT ?= 8
FLAT_PATHS ?= 10
# The MAC budgets carry 30 ps of register balance (plan, Tile boundary), so
# every port register must see clk_core within that of the mean arrival over
# all port registers, to which the budgets are referred.
FLAT_BALANCE_PS ?= 30
# Hold across the tile boundary must read at least this much (ps), since the
# top's hold repair works on the tile's views (plan, Stage budget)
FLAT_HOLD_FLOOR_PS ?= 5
# Development only: 1 runs without parasitics
FLAT_NO_SPEF ?= 0

# Placed databases for development netlists, before routing
FLAT_TILE_DB ?= build/port_tile/5_place.odb
FLAT_TOP_DB ?= build/amphibole_trig/5_place.odb

FLAT_LIBS_SS := $(patsubst %.gz,%,$(addprefix $(FLAT_LIB_DIR)/,$(notdir $(KIT_LIBS_SS))))
FLAT_LIBS_FF := $(patsubst %.gz,%,$(addprefix $(FLAT_LIB_DIR)/,$(notdir $(KIT_LIBS_FF))))
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SPEFS := $(if $(filter 1,$(FLAT_NO_SPEF)),,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))

.PHONY: flat-timing flat-runs port-skew flat-cases flat-dev-netlists

flat-timing:
	$(MAKE) -f $(FLAT_MK) -j $(FLAT_JOBS) flat-runs
	FLAT_HOLD_FLOOR_PS=$(FLAT_HOLD_FLOOR_PS) tclsh scripts/flat_check.tcl timing $(FLAT_DIR) $(FLAT_RUNS)

# Both targets make the func runs. Named together under a parallel make they
# wrote the same summary at once, and flat-timing read one cut short (r31's
# make flat-cases, beside other checks at -j 4), so port-skew waits for it.
port-skew: | $(filter flat-timing,$(MAKECMDGOALS))
	$(MAKE) -f $(FLAT_MK) -j $(FLAT_JOBS) flat-runs FLAT_MODES=func
	FLAT_BALANCE_PS=$(FLAT_BALANCE_PS) tclsh scripts/flat_check.tcl skew $(FLAT_DIR) $(addprefix func_,$(FLAT_CORNERS))

flat-runs: $(addprefix $(FLAT_DIR)/,$(addsuffix /summary.txt,$(FLAT_RUNS)))

$(FLAT_LIB_DIR):
	mkdir -p $@
$(FLAT_LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz | $(FLAT_LIB_DIR)
	gunzip -c $< > $@
$(FLAT_LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib | $(FLAT_LIB_DIR)
	cp $< $@

# Each run is remade when an input or a setting changes.
FLAT_SETTINGS := $(FLAT_TOP) $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SPEFS) $(FLAT_SDC_DIR) $(FLAT_NO_SPEF) \
                 $(FLAT_TILE_MASTER) $(FLAT_TILE_COUNT) $(FLAT_PATHS) $(OCV_DERATE) $(KIT_LIBS_SS) $(KIT_LIBS_FF)
$(FLAT_DIR)/settings.txt: FORCE_FLAT
	@mkdir -p $(@D)
	@echo '$(FLAT_SETTINGS)' | cmp -s - $@ || echo '$(FLAT_SETTINGS)' > $@
FORCE_FLAT:

# A run fails when it can't read, link or annotate. Slack is judged afterwards by flat_check.tcl.
define flat_run
$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SPEFS) $(FLAT_SDC_DIR)/$(1).sdc \
    $(FLAT_LIBS_$(3)) scripts/flat_timing.tcl $(FLAT_DIR)/settings.txt
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/port_registers.txt
	@echo "flat timing $(1) $(2) in $$(@D)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) FLAT_LIBS='$(FLAT_LIBS_$(3))' FLAT_TOP=$(FLAT_TOP) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_TILE_MASTER=$(FLAT_TILE_MASTER) \
	FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) FLAT_PATHS=$(FLAT_PATHS) FLAT_PHYSICAL_CELLS='$(TAP_CELL) $(FILL_CELLS)' \
	OCV_DERATE=$(OCV_DERATE) /usr/bin/time -f '%e s, %M kB' -o $$(@D)/time.txt \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $$(@D)/sta.log 2>&1 || \
	  (grep -A20 'FLAT TIMING FAILED' $$(@D)/sta.log || tail -20 $$(@D)/sta.log; rm -f $$@; exit 1)
endef
flat_upper = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,$(error unknown corner $(1))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_run,$(mode),$(corner),$(call flat_upper,$(corner))))))

# Netlists of the placed levels, for trying the runs before routing
flat-dev-netlists: $(FLAT_DIR)/dev/port_tile.v $(FLAT_DIR)/dev/amphibole_trig.v
$(FLAT_DIR)/dev/port_tile.v: $(FLAT_TILE_DB) scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/flat_netlist.tcl > $@.log 2>&1 || \
	  (tail -20 $@.log; exit 1)
$(FLAT_DIR)/dev/amphibole_trig.v: $(FLAT_TOP_DB) scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/flat_netlist.tcl > $@.log 2>&1 || \
	  (tail -20 $@.log; exit 1)

# Bad inputs, each of which must fail
flat-cases: $(FLAT_LIBS_SS) $(FLAT_LIBS_FF)
	FLAT_BALANCE_PS=$(FLAT_BALANCE_PS) FLAT_HOLD_FLOOR_PS=$(FLAT_HOLD_FLOOR_PS) bash scripts/flat_cases.sh
