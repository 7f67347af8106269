# Top-level bench in Verilator: the project's own runs of the sign-off bench

TB_TOP_DIR := build/tb_top
TB_TOP_MODEL := $(TB_TOP_DIR)/obj/Vamphibole_tb
TB_TOP_RTL = $(shell jq -r '.files | join(" ")' design.json)
TB_TOP_BENCH = $(shell jq -r '.bench.files | join(" ")' design.json)
TB_TOP_CELLS := tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AND2x2_ASAP7_75t_L.v tb/cells/OR3x2_ASAP7_75t_L.v
TB_TOP_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)

# Kit cells get behavioural models here; sign-off brings its own
TB_TOP_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                --top-module amphibole_tb -O3 --x-assign fast --x-initial fast

.PHONY: sim-top sim-top-build

sim-top-build: $(TB_TOP_MODEL)

$(TB_TOP_MODEL): design.json $(TB_TOP_CELLS) $(TB_TOP_RTL) $(TB_TOP_BENCH)
	mkdir -p $(TB_TOP_DIR)
	verilator $(TB_TOP_FLAGS) -Mdir $(TB_TOP_DIR)/obj $(TB_TOP_CELLS) $(TB_TOP_RTL) $(TB_TOP_BENCH) \
	  > $(TB_TOP_DIR)/build.log 2>&1 || (tail -40 $(TB_TOP_DIR)/build.log; exit 1)

# Every plusargs entry of design.json, with the clk_core period last as sign-off adds it
sim-top: $(TB_TOP_MODEL)
	@jq -r '.bench.plusargs[]' design.json | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(TB_TOP_DIR)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(TB_TOP_MODEL) $$args +period_ns=$(TB_TOP_PERIOD) > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	    then result=pass; \
	    else result=FAIL; failed=1; fi; \
	    printf '%-24s %-5s %6d ms  %s\n' "$$name" $$result $$milliseconds \
	      "$$(grep -h '^FIGURE\|BENCH FAIL' $$log | tr '\n' ' ')"; \
	  done; \
	  exit $$failed; }
