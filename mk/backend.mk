# Clock tree, routing and final layout

# This fragment is included ahead of the main targets, so it keeps the default goal unchanged, and names
# its own paths, since a rule's inputs are read before the main file sets them. Recipes take the main
# file's update-stamp and no-missing-names when they run.
backend_saved_goal := $(.DEFAULT_GOAL)

BUILD ?= build
BACKEND_PNR = $(BUILD)/pnr
BACKEND_REPORTS = $(BUILD)/reports
BACKEND_STAMPS = $(BUILD)/stamps
BACKEND_SDC = constraints/func.sdc constraints/shift.sdc constraints/scan_ports.sdc
BACKEND_COMMON = flow/common.tcl flow/settings.tcl flow/backend.tcl
BACKEND_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads 4
# Detailed routing takes 8 threads and most of the run.
ROUTE_OPENROAD = timeout 7200 openroad -no_init -no_splash -exit -threads 8
PYTHON_EXE ?= python3

.PHONY: cts route eco finish gds

$(BACKEND_STAMPS)/cts: $(BACKEND_PNR)/4_place.odb flow/cts.tcl flow/cts_shift.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(update-stamp)
$(BACKEND_STAMPS)/route: $(BACKEND_PNR)/5_cts.odb flow/route.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(update-stamp)
$(BACKEND_STAMPS)/eco: $(BACKEND_PNR)/6_route.odb flow/eco.tcl flow/extract.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(update-stamp)
$(BACKEND_STAMPS)/finish: $(BACKEND_PNR)/6_eco.odb flow/finish.tcl flow/fill_rules.json $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(update-stamp)
$(BACKEND_STAMPS)/gds: $(BACKEND_PNR)/7_final.def flow/gds.py flow/fill_gds.py FORCE
	$(update-stamp)

# Clock tree and timing repair
cts: $(BACKEND_PNR)/5_cts.odb
$(BACKEND_PNR)/5_cts.odb: $(BACKEND_STAMPS)/cts
	$(BACKEND_OPENROAD) -log $(BACKEND_PNR)/5_cts.log flow/cts.tcl > /dev/null
	$(call no-missing-names,$(BACKEND_PNR)/5_cts.log)
	$(BACKEND_OPENROAD) -log $(BACKEND_PNR)/5_cts_shift.log flow/cts_shift.tcl > /dev/null
	$(call no-missing-names,$(BACKEND_PNR)/5_cts_shift.log)
	@cat $(BACKEND_REPORTS)/5_cts_tree.summary.txt $(BACKEND_REPORTS)/5_cts.summary.txt $(BACKEND_REPORTS)/5_cts_shift.summary.txt

# Global route, antennas and detailed route
route: $(BACKEND_PNR)/6_route.odb
$(BACKEND_PNR)/6_route.odb: $(BACKEND_STAMPS)/route
	$(ROUTE_OPENROAD) -log $(BACKEND_PNR)/6_route.log flow/route.tcl > /dev/null
	$(call no-missing-names,$(BACKEND_PNR)/6_route.log)
	@cat $(BACKEND_REPORTS)/6_1_grt.summary.txt $(BACKEND_REPORTS)/6_route.counts.txt

# Hold repair on the routed database
eco: $(BACKEND_PNR)/6_eco.odb
$(BACKEND_PNR)/6_eco.odb: $(BACKEND_STAMPS)/eco
	STAGE=6_route $(BACKEND_OPENROAD) -log $(BACKEND_PNR)/6_extract.log flow/extract.tcl > /dev/null
	$(ROUTE_OPENROAD) -log $(BACKEND_PNR)/6_eco.log flow/eco.tcl > /dev/null
	$(call no-missing-names,$(BACKEND_PNR)/6_eco.log)
	@cat $(BACKEND_REPORTS)/6_eco_before.summary.txt $(BACKEND_REPORTS)/6_eco.counts.txt

# Fill, final database, DEF, parasitics and GDS
finish: $(BACKEND_PNR)/7_final.gds
$(BACKEND_PNR)/7_final.def $(BACKEND_PNR)/7_final_slow.spef $(BACKEND_PNR)/7_final_typ.spef $(BACKEND_PNR)/7_final_fast.spef: \
  $(BACKEND_PNR)/7_final.odb
$(BACKEND_PNR)/7_final.odb: $(BACKEND_STAMPS)/finish
	$(BACKEND_OPENROAD) -log $(BACKEND_PNR)/7_final.log flow/finish.tcl > /dev/null
	$(call no-missing-names,$(BACKEND_PNR)/7_final.log)
	@cat $(BACKEND_REPORTS)/7_final.summary.txt

gds: $(BACKEND_PNR)/7_final.gds
$(BACKEND_PNR)/7_final.gds: $(BACKEND_STAMPS)/gds
	timeout 1800 $(PYTHON_EXE) flow/gds.py --def $(BACKEND_PNR)/7_final.def --top hub_repeater_tt --out $(BACKEND_PNR)/7_streamed.gds \
	  > $(BACKEND_PNR)/7_gds.log 2>&1 || { tail -20 $(BACKEND_PNR)/7_gds.log; exit 1; }
	timeout 1800 $(PYTHON_EXE) flow/fill_gds.py --gds $(BACKEND_PNR)/7_streamed.gds --top hub_repeater_tt --out $@ \
	  >> $(BACKEND_PNR)/7_gds.log 2>&1 || { tail -20 $(BACKEND_PNR)/7_gds.log; rm -f $@; exit 1; }
	@tail -6 $(BACKEND_PNR)/7_gds.log

# The flow's timing beside sign-off's
# The routed stage before the ECO and the final one, each in both modes from its own extraction, and the sign-off
# command's slack check on the same two databases. The stage before the ECO may miss, and the table shows by how
# much; the final one must pass.
.PHONY: flow-timing
flow-timing: $(BACKEND_PNR)/7_final.gds
	for stage in 6_route 7_final; do for mode in func shift; do \
	  STAGE=$$stage MODE=$$mode $(BACKEND_OPENROAD) -log $(BACKEND_REPORTS)/timing_$${stage}_$$mode.log \
	    flow/report_timing.tcl > /dev/null; \
	done; done
	for stage in 6_route 7_final; do \
	  signoff run signoff/hub_repeater_tt.toml -D stage=$$stage --only slack -j 8 --out $(BUILD)/signoff/slack_$$stage \
	    > $(BUILD)/signoff/slack_$$stage.log 2>&1 || true; \
	  verdicts=PARTIAL; [ $$stage = 6_route ] && verdicts='PARTIAL|FAIL'; \
	  tail -1 $(BUILD)/signoff/slack_$$stage.log | grep -Eq "^SIGNOFF ($$verdicts) " || { echo "sign-off slack on $$stage did not run or failed"; exit 1; }; \
	done
	cat $(BACKEND_REPORTS)/6_route_*.summary.txt $(BACKEND_REPORTS)/7_final_*.summary.txt
	$(PYTHON_EXE) scripts/slack_table.py $(BUILD)/signoff/slack_6_route/report.json $(BUILD)/signoff/slack_7_final/report.json

.DEFAULT_GOAL := $(backend_saved_goal)
