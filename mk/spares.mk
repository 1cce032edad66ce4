# Spare cell report, with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged and names its own paths.
spares_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
SPARE_REPORTS = $(BUILD)/reports
SPARE_CHECKS = $(BUILD)/checks
SPARE_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads 4

# The routed stage by default, and another database to read in place of the stage's own, such as a copy of it
SPARE_STAGE ?= 7_final
SPARE_DB ?=
spare_database = $(if $(SPARE_DB),SPARE_DB=$(SPARE_DB))

.PHONY: spare-report spare-report-fault spare-picture

# Both read the database as it stands and never rebuild it.
spare-report:
	@mkdir -p $(SPARE_REPORTS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(SPARE_STAGE) $(spare_database) \
	  $(SPARE_OPENROAD) -log $(SPARE_REPORTS)/spare_report_$(SPARE_STAGE).log scripts/spare_report.tcl > /dev/null || status=$$?; \
	  grep -vE '^\[(INFO|WARNING) ' $(SPARE_REPORTS)/spare_report_$(SPARE_STAGE).log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^SPARE REPORT PASS' $(SPARE_REPORTS)/spare_report_$(SPARE_STAGE).log; then \
	    echo "spare report failed (exit $$status), see $(SPARE_REPORTS)/spare_report_$(SPARE_STAGE).txt"; exit 1; fi

# The planted databases stay in $(SPARE_CHECKS)/spare_fault, so that the plain report can be run on them.
spare-report-fault:
	@mkdir -p $(SPARE_CHECKS)
	@status=0; BUILD_DIR=$(BUILD) STAGE=$(SPARE_STAGE) $(spare_database) \
	  $(SPARE_OPENROAD) -log $(SPARE_CHECKS)/spare_fault.log tests/cases/spare_fault.tcl > /dev/null || status=$$?; \
	  grep -E '^(planted|caught|MISSED|SPARE FAULT|Error)' $(SPARE_CHECKS)/spare_fault.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^SPARE FAULT TEST PASS' $(SPARE_CHECKS)/spare_fault.log; then exit 1; fi

# Picture of the final layout, cells only, with the spare groups highlighted (doc/images/spares.png is a copy).
# The GUI runs under xvfb-run, as for make picture.
spare-picture: $(BUILD)/pnr/7_final.odb flow/layout_image.tcl flow/layout_image_view.tcl
	@mkdir -p $(SPARE_REPORTS)
	BUILD_DIR=$(BUILD) STAGE=7_final HIGHLIGHT="spare_*" IMAGE=$(abspath $(SPARE_REPORTS))/spares.png RESOLUTION=2.6 \
	  timeout 600 xvfb-run -a -s "-screen 0 1600x1200x24" openroad -no_init -no_splash -exit flow/layout_image.tcl \
	  > $(SPARE_REPORTS)/spares_image.log 2>&1
	@test -s $(SPARE_REPORTS)/spares.png || { echo "no picture written"; exit 1; }

.DEFAULT_GOAL := $(spares_saved_goal)
