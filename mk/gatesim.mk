# Gate simulations of the placed and routed netlist: scan shift (with its fault case) and the workload's activity

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged.
gatesim_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
GATESIM = $(BUILD)/gatesim
GATESIM_PYTHON ?= $(or $(PYTHON_EXE),python3)
GATESIM_JOBS ?= 8
# The bench whose workload run gives the activity
GATESIM_DESIGN ?= design.json

# The netlist to simulate: NETLIST on the command line (the main Makefile's own NETLIST is the synthesis netlist),
# else GATESIM_NETLIST, by default the routed netlist written without filler cells.
GATESIM_NETLIST ?= $(BUILD)/pnr/7_final.v
ifeq ($(origin NETLIST),command line)
  gatesim_netlist = $(NETLIST)
else
  gatesim_netlist = $(GATESIM_NETLIST)
endif

# A netlist of an earlier stage's database, for the same checks: make gatesim-netlist GATESIM_STAGE=4_place
GATESIM_STAGE ?= 4_place
GATESIM_OPENROAD ?= timeout 1800 openroad -no_init -no_splash -exit

# Scan chains of the stitching report; the traced lengths and end flops are checked against it where it exists.
GATESIM_STITCH_REPORT ?= $(BUILD)/reports/scan_chains.txt

# Cell models: the kit's Liberty through Yosys, and our own models of the clock gates and latches
GATESIM_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
gatesim_sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATESIM_SRAM_MODELS ?= $(gatesim_sram_dir)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(gatesim_sram_dir)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(gatesim_sram_dir)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
gatesim_models = $(GATESIM)/cells.v scripts/cell_models_own.v

.PHONY: gatesim-models gatesim-netlist scan-shift scan-shift-fault workload-activity

gatesim-models: $(GATESIM)/cells.v

$(GATESIM)/cells.v: scripts/cell_models.tcl $(GATESIM_LIBERTY)
	@mkdir -p $(@D)
	LIBERTY=$(GATESIM_LIBERTY) OUT=$@ yosys -q -c scripts/cell_models.tcl > $(GATESIM)/cells.log 2>&1 || { cat $(GATESIM)/cells.log; exit 1; }

gatesim-netlist:
	@mkdir -p $(GATESIM)
	@test -f $(BUILD)/pnr/$(GATESIM_STAGE).odb || { echo "no $(BUILD)/pnr/$(GATESIM_STAGE).odb"; exit 1; }
	@echo 'read_db $(BUILD)/pnr/$(GATESIM_STAGE).odb; write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $(GATESIM)/$(GATESIM_STAGE).v' \
	  > $(GATESIM)/write_netlist.tcl
	$(GATESIM_OPENROAD) -log $(GATESIM)/write_netlist.log $(GATESIM)/write_netlist.tcl > /dev/null
	@echo "wrote $(GATESIM)/$(GATESIM_STAGE).v; check it with make scan-shift NETLIST=$(GATESIM)/$(GATESIM_STAGE).v"

scan-shift: $(GATESIM)/cells.v
	@test -f $(gatesim_netlist) || { echo "no netlist $(gatesim_netlist) (give one with NETLIST=...)"; exit 1; }
	@set -o pipefail; $(GATESIM_PYTHON) scripts/scan_shift_sim.py --netlist $(gatesim_netlist) --work $(GATESIM)/scan_shift \
	  --models $(gatesim_models) --sram-models $(GATESIM_SRAM_MODELS) --stitch-report $(GATESIM_STITCH_REPORT) \
	  --jobs $(GATESIM_JOBS) --summary $(GATESIM)/scan_shift.json 2>&1 | tee $(GATESIM)/scan_shift.log

scan-shift-fault: $(GATESIM)/cells.v
	@test -f $(gatesim_netlist) || { echo "no netlist $(gatesim_netlist) (give one with NETLIST=...)"; exit 1; }
	@test -f $(GATESIM_STITCH_REPORT) || { echo "no stitching report $(GATESIM_STITCH_REPORT)"; exit 1; }
	@set -o pipefail; $(GATESIM_PYTHON) tests/cases/scan_shift_fault.py --netlist $(gatesim_netlist) --work $(GATESIM)/scan_shift_fault \
	  --models $(gatesim_models) --sram-models $(GATESIM_SRAM_MODELS) --stitch-report $(GATESIM_STITCH_REPORT) \
	  --jobs $(GATESIM_JOBS) 2>&1 | tee $(GATESIM)/scan_shift_fault.log

workload-activity: $(GATESIM)/cells.v
	@test -f $(gatesim_netlist) || { echo "no netlist $(gatesim_netlist) (give one with NETLIST=...)"; exit 1; }
	@set -o pipefail; $(GATESIM_PYTHON) scripts/workload_activity.py --netlist $(gatesim_netlist) --out $(GATESIM) \
	  --models $(gatesim_models) --sram-models $(GATESIM_SRAM_MODELS) --jobs $(GATESIM_JOBS) --design $(GATESIM_DESIGN) 2>&1 \
	  | tee $(GATESIM)/workload_activity.log

.DEFAULT_GOAL := $(gatesim_saved_goal)
