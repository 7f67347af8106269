# Port tile bench in Verilator: the project's own runs of the sign-off bench

TB_TILE_DIR := build/tb_tile
TB_TILE_DESIGN := designs/port_tile.json
TB_TILE_MODEL := $(TB_TILE_DIR)/obj/Vport_tile_tb
TB_TILE_RTL = $(shell jq -r '.files | join(" ")' $(TB_TILE_DESIGN))
TB_TILE_BENCH = $(shell jq -r '.bench.files | join(" ")' $(TB_TILE_DESIGN))
TB_TILE_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(TB_TILE_DESIGN))
TB_TILE_RUNS = $(shell jq -r '.bench.plusargs[]' $(TB_TILE_DESIGN) | tr ' ' ',')

# The clock gate's kit cell gets a behavioural model here; sign-off brings its own
TB_TILE_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/OR3x2_ASAP7_75t_L.v
TB_TILE_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                 --top-module port_tile_tb

SEED ?= 1

.PHONY: sim-tile sim-tile-build

sim-tile-build: $(TB_TILE_MODEL)

$(TB_TILE_MODEL): $(TB_TILE_DESIGN) $(TB_TILE_CELLS) $(TB_TILE_RTL) $(TB_TILE_BENCH)
	mkdir -p $(TB_TILE_DIR)
	verilator $(TB_TILE_FLAGS) -Mdir $(TB_TILE_DIR)/obj $(TB_TILE_CELLS) $(TB_TILE_RTL) $(TB_TILE_BENCH) \
	  > $(TB_TILE_DIR)/build.log 2>&1 || (tail -40 $(TB_TILE_DIR)/build.log; exit 1)

# One run of the plusargs in $$args: its log in build/tb_tile/NAME.log and a line with result,
# time and figures. A run passes with BENCH PASS as its last line (the simulator's report aside)
# and no BENCH FAIL.
TB_TILE_RUN = name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(TB_TILE_DIR)/$$name.log; \
  start=$$(date +%s%N); \
  $(TB_TILE_MODEL) $$args +period_ns=$(TB_TILE_PERIOD) > $$log 2>&1; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; \
  else result=FAIL; fi; \
  printf '%-20s %-5s %6d ms  %s\n' "$$name" $$result $$milliseconds \
    "$$(grep -h '^FIGURE\|BENCH FAIL' $$log | tr '\n' ' ')"; \
  [ $$result = pass ]

# Every plusargs entry of the tile's design file, with the clk_core period last as sign-off adds it
sim-tile: $(TB_TILE_MODEL)
	@failed=0; for entry in $(TB_TILE_RUNS); do \
	  args=$$(echo $$entry | tr ',' ' '); { $(TB_TILE_RUN); } || failed=1; \
	done; exit $$failed

# make sim-tile-tracker, make sim-tile-random SEED=7, and so on
sim-tile-random: $(TB_TILE_MODEL)
	@args="+test=random +seed=$(SEED)"; $(TB_TILE_RUN)

sim-tile-%: $(TB_TILE_MODEL)
	@args="+test=$*"; $(TB_TILE_RUN)
