# Footprint against release 1.1's hand-off, with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
footprint_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
FOOTPRINT_PYTHON = $(or $(PYTHON_EXE),python3)
FOOTPRINT_RELEASED = handoff/release_1_1
FOOTPRINT_VIEWS ?= $(BUILD)/views

.PHONY: footprint footprint-fault

# Both read the built views as they stand and never rebuild them.
footprint:
	@$(FOOTPRINT_PYTHON) scripts/footprint_check.py \
	  --lef $(FOOTPRINT_VIEWS)/hub_repeater_tt.lef --pins $(FOOTPRINT_VIEWS)/hub_repeater_tt_pins.csv \
	  --released-lef $(FOOTPRINT_RELEASED)/hub_repeater_tt.lef --released-pins $(FOOTPRINT_RELEASED)/hub_repeater_tt_pins.csv

footprint-fault:
	@$(FOOTPRINT_PYTHON) tests/cases/footprint_fault.py --views $(FOOTPRINT_VIEWS) --released $(FOOTPRINT_RELEASED) \
	  --work $(BUILD)/checks/footprint_fault

.DEFAULT_GOAL := $(footprint_saved_goal)
