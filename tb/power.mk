# Netlist run of power-down, power-up and reconfiguration (Icarus, kit cell models)

TOP_NETLIST ?= build/amphibole_trig/1_synth.v
TILE_NETLIST ?= build/port_tile/1_synth.v
POWER_DIR ?= build/power
POWER_PYTHON ?= python3
export POWER_PYTHON

POWER_MUTATE := tests/cases/power/mutate.py
POWER_CASES = $(shell $(POWER_PYTHON) $(POWER_MUTATE) --list | cut -f1)

.PHONY: power-netlist power-cases

power-netlist:
	@tb/power/run.sh $(POWER_DIR)/netlist $(TOP_NETLIST) $(TILE_NETLIST)

# Each bad netlist must fail with the message that mutate.py --list gives for it. A
# case that passes, fails for another reason or cannot be built counts against the
# target. Cases run in parallel with -j (3 at most on this machine).
power-cases: $(addprefix power-case-,$(POWER_CASES))
	@cases=0; missed=0; \
	for name in $(POWER_CASES); do \
	  cases=$$((cases + 1)); verdict=$(POWER_DIR)/cases/$$name/verdict; \
	  if [ -f $$verdict ] && grep -q '^caught' $$verdict; then echo "$$name: $$(cat $$verdict)"; \
	  else missed=$$((missed + 1)); echo "$$name: $$(cat $$verdict 2>/dev/null || echo 'no verdict')"; fi; \
	done; \
	if [ $$cases -eq 0 ]; then echo "power-cases FAIL: no cases listed by $(POWER_MUTATE)"; exit 1; fi; \
	if [ $$missed -ne 0 ]; then echo "power-cases FAIL: $$missed of $$cases bad netlists not caught"; exit 1; fi; \
	echo "power-cases PASS: all $$cases bad netlists failed as expected"

power-case-%:
	@mkdir -p $(POWER_DIR)/cases/$*
	@rm -f $(POWER_DIR)/cases/$*/verdict
	@expected=$$($(POWER_PYTHON) $(POWER_MUTATE) --list | awk -F '\t' '$$1 == "$*" {print $$2}'); \
	if ! $(POWER_PYTHON) $(POWER_MUTATE) $* $(TOP_NETLIST) $(TILE_NETLIST) $(POWER_DIR)/cases/$* \
	    > $(POWER_DIR)/cases/$*/mutate.log 2>&1; then \
	  echo "error: bad netlist not built: $$(tail -n 1 $(POWER_DIR)/cases/$*/mutate.log)" > $(POWER_DIR)/cases/$*/verdict; \
	elif tb/power/run.sh $(POWER_DIR)/cases/$* $(POWER_DIR)/cases/$*/top.v $(POWER_DIR)/cases/$*/tile.v \
	    > $(POWER_DIR)/cases/$*/run.log 2>&1; then \
	  echo "missed: the bench passed" > $(POWER_DIR)/cases/$*/verdict; \
	elif [ -n "$$expected" ] && grep -qF "power-netlist FAIL: $$expected" $(POWER_DIR)/cases/$*/run.log; then \
	  echo "caught: $$(grep '^power-netlist FAIL' $(POWER_DIR)/cases/$*/run.log)" > $(POWER_DIR)/cases/$*/verdict; \
	else \
	  echo "wrong failure: $$(grep '^power-netlist FAIL' $(POWER_DIR)/cases/$*/run.log || echo none)" \
	    > $(POWER_DIR)/cases/$*/verdict; \
	fi; \
	rm -f $(POWER_DIR)/cases/$*/top.v $(POWER_DIR)/cases/$*/tile.v
