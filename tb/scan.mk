# Scan chain trace and shift simulation of the stitched netlists

TILE_NETLIST ?= build/port_tile/9_final.v
TOP_NETLIST ?= build/amphibole_trig/10_eco.v
SCAN_DIR ?= build/scan
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_PYTHON ?= python3
# Pattern bits beyond the longest chain, each compared at every scan output
SCAN_MARGIN ?= 128
SCAN_TIMEOUT ?= 3600
SCAN_TOOLS := tb/scan.mk tb/scan/netlist.py tb/scan/trace_chains.py tb/scan/setting.mk

# Levels: top module, netlists, inputs held in shift, clocks, resets held off,
# and the settings files that give each module's synchronizer first stages
SCAN_TOP_tile := port_tile
SCAN_NETLISTS_tile = $(TILE_NETLIST)
SCAN_HOLDS_tile := scan_en=1
SCAN_CLOCKS_tile := clk_core
SCAN_RESETS_tile := rst_n=1
SCAN_SYNC_tile := port_tile=flow/port_tile.mk

SCAN_TOP_top := amphibole_trig
SCAN_NETLISTS_top = $(TOP_NETLIST) $(TILE_NETLIST)
SCAN_HOLDS_top := scan_en=1 scan_mode=1
SCAN_CLOCKS_top := clk_core clk_mgmt
SCAN_RESETS_top := rst_core_n=1 rst_mgmt_n=1
SCAN_SYNC_top := amphibole_trig=flow/amphibole_trig.mk port_tile=flow/port_tile.mk

# Small two-level case, the good base of the bad cases
SCAN_TOP_small := case_top
SCAN_NETLISTS_small := tests/cases/scan/small_top.v
SCAN_HOLDS_small := $(SCAN_HOLDS_top)
SCAN_CLOCKS_small := $(SCAN_CLOCKS_top)
SCAN_RESETS_small := $(SCAN_RESETS_top)
SCAN_SYNC_small := case_top=tests/cases/scan/small.mk

.PHONY: scan-tile scan-top scan-cases scan-always
.DELETE_ON_ERROR:
.SECONDARY: $(foreach level,tile top small,$(addprefix $(SCAN_DIR)/$(level)/,trace.args bench.v cells.v))

scan-tile: $(SCAN_DIR)/tile/shift.pass
scan-top: $(SCAN_DIR)/top/shift.pass

# Every bad case must fail, on top of the good tile and small case passing
scan-cases: $(SCAN_DIR)/tile/shift.pass $(SCAN_DIR)/small/shift.pass
	SCAN_PYTHON=$(SCAN_PYTHON) SCAN_KIT_MODELS=$(SCAN_KIT_MODELS) SCAN_TIMEOUT=$(SCAN_TIMEOUT) \
	  bash tb/scan/run_cases.sh tests/cases/scan/cases.txt $(SCAN_DIR)/cases \
	  tile=$(SCAN_DIR)/tile small=$(SCAN_DIR)/small

$(SCAN_DIR)/tile/trace.json: $(SCAN_NETLISTS_tile)
$(SCAN_DIR)/top/trace.json: $(SCAN_NETLISTS_top)
$(SCAN_DIR)/small/trace.json: $(SCAN_NETLISTS_small)
$(SCAN_DIR)/tile/shift.pass: $(SCAN_NETLISTS_tile)
$(SCAN_DIR)/top/shift.pass: $(SCAN_NETLISTS_top)
$(SCAN_DIR)/small/shift.pass: $(SCAN_NETLISTS_small)

# Chain trace
# The arguments are rewritten on every run but keep their date unless they change.
# The bad cases take them over with their own netlists in place of the level's.
$(SCAN_DIR)/%/trace.args: scan-always
	@mkdir -p $(@D)
	@printf '%s\n' --top $(SCAN_TOP_$*) $(foreach netlist,$(SCAN_NETLISTS_$*),--netlist $(netlist)) \
	  --kit-models $(SCAN_KIT_MODELS) $(foreach hold,$(SCAN_HOLDS_$*),--hold $(hold)) > $@.new
	@for pair in $(SCAN_SYNC_$*); do \
	  stages=$$($(MAKE) --no-print-directory -s -f tb/scan/setting.mk SETTINGS_FILE=$${pair#*=} \
	    NAME=SCAN_SYNC_FIRST_STAGES) || exit 1; \
	  printf '%s\n' --sync-first-stages "$${pair%%=*}=$$stages"; \
	done >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_DIR)/%/trace.json: $(SCAN_DIR)/%/trace.args $(SCAN_TOOLS)
	$(SCAN_PYTHON) tb/scan/trace_chains.py @$< --json $@ > $(@D)/trace.log 2>&1; \
	  status=$$?; cat $(@D)/trace.log; exit $$status

# Bench and kit cell mapping
$(SCAN_DIR)/%/bench.v $(SCAN_DIR)/%/cells.v: $(SCAN_DIR)/%/trace.json tb/scan/make_bench.py tb/scan/netlist.py
	$(SCAN_PYTHON) tb/scan/make_bench.py --trace $< --kit-models $(SCAN_KIT_MODELS) \
	  $(foreach clock,$(SCAN_CLOCKS_$*),--clock $(clock)) $(foreach reset,$(SCAN_RESETS_$*),--reset $(reset)) \
	  --margin $(SCAN_MARGIN) --bench $(@D)/bench.v --cells $(@D)/cells.v

# Shift simulation
$(SCAN_DIR)/%/shift.pass: $(SCAN_DIR)/%/bench.v $(SCAN_DIR)/%/cells.v tb/scan/shift.sh
	rm -f $@
	SCAN_KIT_MODELS=$(SCAN_KIT_MODELS) SCAN_TIMEOUT=$(SCAN_TIMEOUT) \
	  bash tb/scan/shift.sh $(@D) $(@D) $(SCAN_NETLISTS_$*)
	touch $@

scan-always:
