# Project checks

PYTHON   ?= python3
LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS    = $(BUILD)/checks
REPORTS   = $(BUILD)/reports
# The checks read the checkout's sources and the final database, unless told other folders
CHECK_SOURCE   ?= $(CURDIR)
SIGNOFF_REPORT ?= $(BUILD)/signoff/pimc/report.json

# Standard-cell and macro Liberty for one corner
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib

.PHONY: ci check-bench check-early check-reset check-reroute check-reset-sweep check-overrun-proof clock-tables check-clocks check-slvt check-scan \
  check-latency check-views checks picture port-table

# The test command: function checks, the flow through global placement and its checks
ci:
	@rm -f $(BUILD)/ci.status; mkdir -p $(BUILD)
	@status=0; for target in check-bench ci-flow check-early check-reset check-reroute; do \
	  echo "ci: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then echo "$$target: passed" >> $(BUILD)/ci.status; \
	  else echo "$$target: failed" >> $(BUILD)/ci.status; status=1; fi; \
	done; \
	cat $(BUILD)/ci.status; \
	echo "$$(grep -c passed $(BUILD)/ci.status) passed, $$(grep -c failed $(BUILD)/ci.status) failed"; \
	exit $$status

check-bench:
	signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

check-early: global_place
	signoff run signoff/pimc.toml --early $(RESULTS)/3_3_place_gp.odb

check-reset:
	cd $(CHECK_SOURCE) && scripts/reset_x.sh rtl/files.f $(CHECKS)/reset_x

# The repair stages' reading of the detailed router's violation count, on a clean, a stalled and a countless output
check-reroute:
	tclsh tests/reroute_selftest.tcl

# Resets at their minimum length in every cycle of each clock-crossing transfer
SWEEP_SEED ?= 20261225
check-reset-sweep:
	cd $(CHECK_SOURCE) && scripts/reset_sweep.sh rtl/files.f $(CHECKS)/reset_sweep $(SWEEP_SEED)

# Prove that no port sequence sets the meter overrun flag (abc pdr, about 20 minutes on one thread)
check-overrun-proof:
	cd $(CHECK_SOURCE)/formal && sby -f -d $(CHECKS)/overrun_proof pimc_overrun.sby

# Clock trees and crossings at one corner, on the final layout
CLOCK_TABLES = $(foreach corner,SS FF,$(REPORTS)/clocks/crossings_$(corner).tsv)
$(REPORTS)/clocks/crossings_%.tsv: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef constraints/func.sdc \
  scripts/clock_report.tcl
	@mkdir -p $(REPORTS)
	CORNER=$* OUT_DIR=$(REPORTS)/clocks ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef \
	  SDC=constraints/func.sdc LIBS="$(call corner_libs,$*)" openroad -no_init -threads 4 -exit scripts/clock_report.tcl \
	  > $(REPORTS)/clock_report_$*.log 2>&1 || { tail -20 $(REPORTS)/clock_report_$*.log; exit 1; }

clock-tables: $(CLOCK_TABLES)

# Clock targets and the crossing report at both corners
check-clocks: $(CLOCK_TABLES)
	$(PYTHON) scripts/check_clocks.py $(REPORTS)/clocks $(REPORTS)/crossings.rpt \
	  --database $(FINAL_RESULTS)/6_final.odb --run $(RUN_NAME)

check-slvt:
	ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_slvt.tcl

check-scan:
	$(PYTHON) scripts/scan_flush.py $(FINAL_RESULTS)/6_final.odb

check-latency:
	$(PYTHON) scripts/check_latency.py $(SIGNOFF_REPORT)

# Hand-off views read back as an integrator reads them
check-views:
	$(PYTHON) scripts/check_views.py $(VIEWS) $(CHECKS)/views --platform $(FLOW_HOME)/platforms/asap7

checks: check-reset check-reset-sweep check-floorplan check-clocks check-slvt check-scan check-latency check-views

# Port table of the integration notes (doc/ports.rst is committed from it)
port-table:
	ODB=$(FINAL_RESULTS)/6_final.odb OUT=doc/ports.rst openroad -no_init -exit scripts/port_table.tcl

# Pictures of the final layout for the README (the PNGs in doc/images/ are committed from them)
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PICTURE = $(BUILD)/picture
picture:
	@mkdir -p $(PICTURE)
	ODB=$(FINAL_RESULTS)/6_final.odb PICTURE_DATA=$(PICTURE)/layout.txt openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_KLAYOUT) scripts/layout_picture.py $(PICTURE)/layout.txt doc/images/pimc_layout.png
	$(PYTHON_KLAYOUT) scripts/routed_picture.py $(FINAL_RESULTS)/6_final.gds doc/images/pimc_routed.png

# Power breakdown of a sign-off run, on its activity, TT parasitics and port loads
POWER_SIGNOFF ?= $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
POWER_OUT     ?= $(REPORTS)/power
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	ODB=$(POWER_SIGNOFF)/layout/final.odb SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	  ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl SDC=$(POWER_SIGNOFF)/power/ports.sdc \
	  LIBS="$(call corner_libs,TT)" OUT=$(POWER_OUT)/instances.tsv \
	  openroad -no_init -threads 4 -exit scripts/power_report.tcl > $(POWER_OUT)/power_report.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/power_report.log; exit 1; }
	@grep '^power report:' $(POWER_OUT)/power_report.log
	$(PYTHON) scripts/power_breakdown.py $(POWER_OUT)/instances.tsv --signoff-report $(POWER_SIGNOFF)/report.json \
	  --rst $(POWER_OUT)/power.rst --json $(POWER_OUT)/power.json

# Power estimate at a placed stage, to judge a measure before routing
# The activity is a sign-off run's, matched to registers and input ports by name. GATE_DUTY gives pairs of a gate
# name pattern and the share of its domain's clock edges that the gate passes on the workload.
STAGE_ODB      ?= $(RESULTS)/4_cts.odb
STAGE_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
GATE_DUTY      ?=
.PHONY: stage-power
stage-power:
	@mkdir -p $(REPORTS)
	ODB=$(STAGE_ODB) ACTIVITY=$(STAGE_ACTIVITY) SDC=constraints/func.sdc LIBS="$(call corner_libs,TT)" \
	  GATE_DUTY="$(GATE_DUTY)" openroad -no_init -threads 4 -exit scripts/stage_power.tcl 2>&1 \
	  | tee $(REPORTS)/stage_power.log | grep -v '^\[WARNING'
