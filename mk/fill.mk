# Fault case of the GDS fill

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
fill_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
FILL_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: fill-fault

fill-fault:
	@$(FILL_PYTHON) tests/cases/fill_fault.py --work $(BUILD)/checks/fill_fault

.DEFAULT_GOAL := $(fill_saved_goal)
