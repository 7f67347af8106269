# Four-state netlist runs in Icarus Verilog, with the kit's cell models

TOP_NETLIST ?= build/amphibole_trig/1_synth.v
TILE_NETLIST ?= build/port_tile/1_synth.v
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CASES := $(sort $(wildcard tests/cases/fourstate/*.tcl))
export FOURSTATE_KIT

.PHONY: fourstate fourstate-reset fourstate-tile-x fourstate-cases

fourstate: fourstate-reset fourstate-tile-x fourstate-cases

# Top and tile netlists from both resets and the power-up: no output unknown
fourstate-reset:
	@tb/fourstate/run.sh reset $(FOURSTATE_DIR)/reset $(TOP_NETLIST) $(TILE_NETLIST)

# Every tile an unknown stub behind its clamps: no clamp output or top output unknown,
# and the top still answers requests
fourstate-tile-x:
	@tb/fourstate/run.sh tile_x $(FOURSTATE_DIR)/tile_x $(TOP_NETLIST)

# Each bad netlist must make its run fail with the message that the case names
fourstate-cases:
	@tb/fourstate/cases.sh $(FOURSTATE_DIR)/cases $(TOP_NETLIST) $(TILE_NETLIST) $(FOURSTATE_CASES)
