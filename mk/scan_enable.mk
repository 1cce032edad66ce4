# Scan enable tree report, with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged and names its own paths.
scan_enable_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
SCAN_ENABLE_REPORTS = $(BUILD)/reports
SCAN_ENABLE_CHECKS = $(BUILD)/report_checks
SCAN_ENABLE_OPENROAD = timeout 3600 openroad -no_init -no_splash -exit -threads 4

# A routed stage, with its corners' SPEF files beside the database
REPORT_STAGE ?= 7_final
SCAN_ENABLE_CORNERS ?= slow fast
# Another database to read in place of the stage's own, such as a copy of it
SCAN_ENABLE_DB ?=
scan_enable_database = $(if $(SCAN_ENABLE_DB),STAGE_DB=$(SCAN_ENABLE_DB))

.PHONY: scan-enable-report scan-enable-fault

# Both read the stage's database as it stands and never rebuild it.
scan-enable-report:
	@mkdir -p $(SCAN_ENABLE_REPORTS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) CORNERS="$(SCAN_ENABLE_CORNERS)" $(scan_enable_database) \
	  $(SCAN_ENABLE_OPENROAD) -log $(SCAN_ENABLE_REPORTS)/scan_enable_$(REPORT_STAGE).log scripts/scan_enable_report.tcl > /dev/null || status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|SCAN ENABLE|Error)' $(SCAN_ENABLE_REPORTS)/scan_enable_$(REPORT_STAGE).log || true; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(SCAN_ENABLE_REPORTS)/scan_enable_$(REPORT_STAGE).log)" != "SCAN ENABLE PASS" ]; then \
	    echo "scan enable report failed (exit $$status), see $(SCAN_ENABLE_REPORTS)/scan_enable_$(REPORT_STAGE).txt"; exit 1; fi

scan-enable-fault:
	@mkdir -p $(SCAN_ENABLE_CHECKS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(REPORT_STAGE) CORNERS="$(SCAN_ENABLE_CORNERS)" $(scan_enable_database) \
	  $(SCAN_ENABLE_OPENROAD) -log $(SCAN_ENABLE_CHECKS)/scan_enable_fault.log tests/cases/scan_enable_fault.tcl > /dev/null || status=$$?; \
	  grep -E '^(planted|before|after|caught|stated|MISSED|SCAN ENABLE FAULT|FAIL|Error)' $(SCAN_ENABLE_CHECKS)/scan_enable_fault.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN ENABLE FAULT TEST PASS' $(SCAN_ENABLE_CHECKS)/scan_enable_fault.log; then exit 1; fi

.DEFAULT_GOAL := $(scan_enable_saved_goal)
