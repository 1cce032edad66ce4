# Gray pointer bus report and four-state reset check, each with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
checks_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
RTL_DIR ?= rtl
OPENROAD ?= timeout 1800 openroad -no_init -no_splash -exit -threads 4
CHECKS = $(BUILD)/checks
CHECK_REPORTS = $(BUILD)/reports

# Database stage and corners of the Gray bus report, and optionally a copy of the stage's database to read instead
GRAY_STAGE ?= 4_place
GRAY_CORNERS ?= slow fast
GRAY_DB ?=
gray_database = $(if $(GRAY_DB),STAGE_DB=$(GRAY_DB))

.PHONY: gray-bus gray-bus-fault four-state four-state-fault

# The report reads the stage's database as it stands and never rebuilds it.
gray-bus:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(GRAY_STAGE) CORNERS="$(GRAY_CORNERS)" $(gray_database) \
	  $(OPENROAD) -log $(CHECK_REPORTS)/gray_bus_$(GRAY_STAGE).log scripts/gray_bus_report.tcl > /dev/null || status=$$?; \
	  grep -E '^(PASS|FAIL|GRAY BUS|Error)' $(CHECK_REPORTS)/gray_bus_$(GRAY_STAGE).log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^GRAY BUS PASS' $(CHECK_REPORTS)/gray_bus_$(GRAY_STAGE).log; then \
	    echo "Gray bus report failed (exit $$status), see $(CHECK_REPORTS)/gray_bus_$(GRAY_STAGE).txt"; exit 1; fi

gray-bus-fault:
	@mkdir -p $(CHECKS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(GRAY_STAGE) CORNERS="$(GRAY_CORNERS)" $(gray_database) \
	  $(OPENROAD) -log $(CHECKS)/gray_bus_fault.log tests/cases/gray_bus_fault.tcl > /dev/null || status=$$?; \
	  grep -E '^(planted|before|after|caught|still|  other|stated|MISSED|GRAY BUS FAULT|FAIL|Error)' $(CHECKS)/gray_bus_fault.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^GRAY BUS FAULT TEST PASS' $(CHECKS)/gray_bus_fault.log; then exit 1; fi

four-state:
	@BUILD_DIR=$(BUILD) RTL_DIR=$(RTL_DIR) WORK_DIR=$(CHECKS)/four_state scripts/four_state_check.sh

four-state-fault:
	@BUILD_DIR=$(BUILD) RTL_DIR=$(RTL_DIR) tests/cases/four_state_fault.sh

.DEFAULT_GOAL := $(checks_saved_goal)
