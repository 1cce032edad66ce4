# Placed cells by class, with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged and names its own paths.
cells_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
CELLS_REPORTS = $(BUILD)/reports
CELLS_CHECKS = $(BUILD)/checks
CELLS_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads 4

# Another database to read in place of the final one, such as a copy of it
CELLS_DB ?=
cells_database = $(if $(CELLS_DB),CELLS_DB=$(CELLS_DB))

.PHONY: cell-classes cell-classes-fault

# Both read the final database as it stands and never rebuild it.
cell-classes:
	@mkdir -p $(CELLS_REPORTS)
	@status=0; BUILD_DIR=$(BUILD) $(cells_database) \
	  $(CELLS_OPENROAD) -log $(CELLS_REPORTS)/cell_classes.log scripts/cell_classes.tcl > /dev/null || status=$$?; \
	  grep -vE '^\[(INFO|WARNING) ' $(CELLS_REPORTS)/cell_classes.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^CELL CLASSES PASS' $(CELLS_REPORTS)/cell_classes.log; then \
	    echo "cell classes failed (exit $$status), see $(CELLS_REPORTS)/cell_classes.log"; exit 1; fi

cell-classes-fault:
	@mkdir -p $(CELLS_CHECKS)
	@status=0; BUILD_DIR=$(BUILD) $(cells_database) \
	  $(CELLS_OPENROAD) -log $(CELLS_CHECKS)/cell_classes_fault.log tests/cases/cell_classes_fault.tcl > /dev/null || status=$$?; \
	  grep -E '^(planted|caught|MISSED|CELL CLASSES FAULT|Error)' $(CELLS_CHECKS)/cell_classes_fault.log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^CELL CLASSES FAULT TEST PASS' $(CELLS_CHECKS)/cell_classes_fault.log; then exit 1; fi

.DEFAULT_GOAL := $(cells_saved_goal)
