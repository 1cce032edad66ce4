# Clock gates in the workload's idle window, with its fault case

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged and names its own paths.
gate_idle_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
RTL_DIR ?= rtl
GATE_IDLE = $(BUILD)/checks/gate_idle
GATE_IDLE_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: gate-idle gate-idle-fault

gate-idle:
	@mkdir -p $(GATE_IDLE)
	@set -o pipefail; $(GATE_IDLE_PYTHON) scripts/gate_idle_check.py --rtl $(RTL_DIR) --work $(GATE_IDLE) \
	  2>&1 | tee $(GATE_IDLE)/gate_idle.txt

# The fault case compiles over gate-idle's objects where they exist, which only saves time.
gate-idle-fault:
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; BUILD_DIR=$(BUILD) RTL_DIR=$(RTL_DIR) WORK_DIR=$(BUILD)/checks/gate_idle_fault \
	  REUSE_OBJ=$(GATE_IDLE)/obj PYTHON_EXE=$(GATE_IDLE_PYTHON) tests/cases/gate_idle_fault.sh \
	  2>&1 | tee $(BUILD)/checks/gate_idle_fault.txt

.DEFAULT_GOAL := $(gate_idle_saved_goal)
