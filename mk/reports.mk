# Clock tree, latency and power reports, each with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
reports_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
REPORTS_DIR = $(BUILD)/reports
REPORT_CHECKS = $(BUILD)/report_checks
REPORTS_OPENROAD = timeout 7200 openroad -no_init -no_splash -exit -threads 4

# Stage of the clock tree and power reports. A stage before routing has no SPEF, and the clock tree
# report then estimates its parasitics from placement.
REPORT_STAGE ?= 7_final
REPORT_SPEF ?=
CLOCK_CORNERS ?= slow fast
report_parasitics = $(if $(REPORT_SPEF),SPEF=$(REPORT_SPEF))

# Corners of the power report, each in a session of its own. The idle limit is checked at the typical one.
POWER_CORNERS ?= slow typ fast

# Activity of the workload's windows
ACTIVITY_DIR ?= $(BUILD)/gatesim
LOAD_VCD ?= $(ACTIVITY_DIR)/workload_load.vcd
IDLE_VCD ?= $(ACTIVITY_DIR)/workload_idle.vcd
VCD_WINDOWS ?= $(ACTIVITY_DIR)/workload_windows.txt

.PHONY: clock-report clock-report-fault latency-report latency-report-fault power-report power-report-fault

# The reports read the stage's database as it stands and never rebuild it.
clock-report:
	@mkdir -p $(REPORTS_DIR)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) CORNERS="$(CLOCK_CORNERS)" $(report_parasitics) \
	  $(REPORTS_OPENROAD) -log $(REPORTS_DIR)/clock_tree_$(REPORT_STAGE).log scripts/clock_tree_report.tcl > /dev/null || status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|CLOCK TREES|Error)' $(REPORTS_DIR)/clock_tree_$(REPORT_STAGE).log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^CLOCK TREES PASS' $(REPORTS_DIR)/clock_tree_$(REPORT_STAGE).log; then \
	    echo "clock tree report failed (exit $$status), see $(REPORTS_DIR)/clock_tree_$(REPORT_STAGE).txt"; exit 1; fi

clock-report-fault:
	@mkdir -p $(REPORT_CHECKS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) CORNERS="$(CLOCK_CORNERS)" $(report_parasitics) \
	  $(REPORTS_OPENROAD) -log $(REPORT_CHECKS)/clock_tree_fault.log tests/cases/clock_tree_fault.tcl > /dev/null || status=$$?; \
	  grep -E '^(planted|before|after|caught|MISSED|CLOCK TREE FAULT|FAIL|Error)' $(REPORT_CHECKS)/clock_tree_fault.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^CLOCK TREE FAULT TEST PASS' $(REPORT_CHECKS)/clock_tree_fault.log; then exit 1; fi

latency-report:
	@BUILD_DIR=$(BUILD) scripts/latency_report.sh

latency-report-fault:
	@BUILD_DIR=$(BUILD) tests/cases/latency_fault.sh

power-report:
	@mkdir -p $(REPORTS_DIR)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) $(report_parasitics) CORNERS="$(POWER_CORNERS)" \
	  LOAD_VCD=$(LOAD_VCD) IDLE_VCD=$(IDLE_VCD) WINDOWS=$(VCD_WINDOWS) \
	  $(REPORTS_OPENROAD) -log $(REPORTS_DIR)/power_$(REPORT_STAGE).log scripts/power_report.tcl > /dev/null || status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|POWER|Error)' $(REPORTS_DIR)/power_$(REPORT_STAGE).log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^POWER PASS' $(REPORTS_DIR)/power_$(REPORT_STAGE).log; then \
	    echo "power report failed (exit $$status), see $(REPORTS_DIR)/power_$(REPORT_STAGE).txt"; exit 1; fi

power-report-fault:
	@mkdir -p $(REPORT_CHECKS)
	@BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) $(report_parasitics) CORNERS="$(POWER_CORNERS)" \
	  LOAD_VCD=$(LOAD_VCD) WINDOWS=$(VCD_WINDOWS) tests/cases/power_fault.sh

.DEFAULT_GOAL := $(reports_saved_goal)
