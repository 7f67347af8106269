# IR sum over the levels, SLVT share and utilization

REPORTS_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

TILE_BUILD_DIR ?= build/port_tile
TOP_BUILD_DIR ?= build/amphibole_trig
TILE_REPORT ?= build/signoff/port_tile/report.json
TOP_REPORT ?= build/signoff/amphibole_trig/report.json
REPORTS_DIR ?= build/reports
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Stage databases
# The SLVT share and the last utilization row read REPORT_STAGE. Until the levels
# are routed, run with REPORT_STAGE=5_place.
START_STAGE ?= 2_floorplan
PLACED_STAGE ?= 5_place
REPORT_STAGE ?= 9_final
# The top's last stage is its routed ECO
TOP_REPORT_STAGE ?= $(if $(filter 9_final,$(REPORT_STAGE)),10_eco,$(REPORT_STAGE))

REPORTS_OPENROAD = $(OPENROAD) -python -no_init -no_splash -threads 1
# The tile starts at the requirements' 57% (the script's default). The top's spine
# was sized at 57% at RTL freeze and kept with the die outline since; the
# registered head order brought the top's start to 64.3% (run r30) and the event
# buffers' waiting register to 67.4% (r37), which the plan takes as the top's
# start (floorplan section).
TOP_START_PCT ?= 67
REPORTS_STAGES = $(PLACED_STAGE) $(filter-out $(PLACED_STAGE),$(REPORT_STAGE))

.PHONY: reports ir-sum slvt-share utilization reports-cases

reports: ir-sum slvt-share utilization

$(REPORTS_DIR) $(REPORTS_DIR)/cases:
	mkdir -p $@

# Each script's own output is kept, and its status is the target's
ir-sum: | $(REPORTS_DIR)
	@$(PYTHON_EXE) scripts/ir_sum.py --tile $(TILE_REPORT) --top $(TOP_REPORT) > $(REPORTS_DIR)/ir_sum.txt; \
	  status=$$?; cat $(REPORTS_DIR)/ir_sum.txt; exit $$status

slvt-share: | $(REPORTS_DIR)
	@$(REPORTS_OPENROAD) scripts/slvt_share.py $(TILE_BUILD_DIR)/$(REPORT_STAGE).odb $(TOP_BUILD_DIR)/$(TOP_REPORT_STAGE).odb \
	  > $(REPORTS_DIR)/slvt_share.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/slvt_share.txt; exit $$status

utilization: | $(REPORTS_DIR)
	@$(REPORTS_OPENROAD) scripts/utilization.py \
	  --start $(TILE_BUILD_DIR)/$(START_STAGE).odb --start $(TOP_BUILD_DIR)/$(START_STAGE).odb \
	  --level-target amphibole_trig=$(TOP_START_PCT) \
	  $(foreach stage,$(REPORTS_STAGES),$(TILE_BUILD_DIR)/$(stage).odb \
	    $(TOP_BUILD_DIR)/$(if $(filter $(REPORT_STAGE),$(stage)),$(TOP_REPORT_STAGE),$(stage)).odb) \
	  > $(REPORTS_DIR)/utilization.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/utilization.txt; exit $$status

# Every bad case must fail and every good one pass
reports-cases: | $(REPORTS_DIR)/cases
	REPORTS_CASES_DIR=$(REPORTS_DIR)/cases OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/reports/run.sh

# Run alone, this file's first target is the default. Included, it leaves the
# including Makefile's default as it was.
ifeq ($(firstword $(MAKEFILE_LIST)),scripts/reports.mk)
.DEFAULT_GOAL := reports
else
.DEFAULT_GOAL := $(REPORTS_PREVIOUS_GOAL)
endif
