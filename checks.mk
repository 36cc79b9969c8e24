# Project checks

PYTHON   ?= python3
LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS    = $(BUILD)/checks
REPORTS   = $(BUILD)/reports

# Standard-cell and macro Liberty for one corner
corner_libs = $(filter-out %SRAM% %FAKE%,$(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_*.lib*)) \
  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib

.PHONY: ci check-bench check-early check-reset check-reset-sweep check-clocks check-slvt check-scan check-latency checks picture

# The test command: function checks, the flow through global placement and its checks
ci:
	@rm -f $(BUILD)/ci.status; mkdir -p $(BUILD)
	@status=0; for target in check-bench ci-flow check-early check-reset; do \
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
	scripts/reset_x.sh rtl/files.f $(CHECKS)/reset_x

# Resets at their minimum length in every cycle of each clock-crossing transfer
check-reset-sweep:
	scripts/reset_sweep.sh rtl/files.f $(CHECKS)/reset_sweep $(SWEEP_SEED)

# Clock trees and crossings at both corners, on the final layout
check-clocks:
	@mkdir -p $(REPORTS)
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
	  CORNER=$$corner OUT_DIR=$(REPORTS)/clocks ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef \
	    SDC=constraints/func.sdc LIBS="$$libs" openroad -no_init -threads 4 -exit scripts/clock_report.tcl \
	    > $(REPORTS)/clock_report_$$corner.log 2>&1 || { tail -20 $(REPORTS)/clock_report_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_clocks.py $(REPORTS)/clocks $(REPORTS)/crossings.rpt

check-slvt:
	ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_slvt.tcl

check-scan:
	$(PYTHON) scripts/scan_flush.py $(FINAL_RESULTS)/6_final.odb

check-latency:
	$(PYTHON) scripts/check_latency.py $(BUILD)/signoff/pimc/report.json

checks: check-reset check-reset-sweep check-floorplan check-clocks check-slvt check-scan check-latency

# Picture of the routed GDS for the README (doc/images/pimc_routed.png is committed from it)
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
picture:
	$(PYTHON_KLAYOUT) scripts/routed_picture.py $(FINAL_RESULTS)/6_final.gds doc/images/pimc_routed.png
