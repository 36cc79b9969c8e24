# pimc ECO on the final database

# An ECO starts from the flow's final database and synthesized netlist, which stay as the flow built them, and
# applies a patch of RTL and test changes to a copy of the sources. No patch is pending: release 1.1's patch is
# folded into the sources, and release 1.1 rebuilds from its own commit (README). A next ECO names its patch and
# its sign-off configuration, for example 'make eco-check ECO_PATCH=eco/NAME.patch ECO_NAME=NAME'.
ECO_PATCH         ?=
ECO_NAME          ?= eco-next
ECO_BUILD         ?= $(BUILD)/$(ECO_NAME)
ECO_SOURCE         = $(ECO_BUILD)/source
ECO_WORK          ?= $(FLOW_WORK)
ECO_KEYS          ?= $(KEYS)
ECO_START         ?= $(FINAL_RESULTS)
ECO_START_NETLIST ?= $(RESULTS)/1_2_yosys.v
ECO_START_STAGE   ?= eco_hold
ECO_SYNTH_RESULTS  = $(ECO_WORK)/results/asap7/pimc/$(ECO_NAME)
PATCH_RESULTS      = $(ECO_WORK)/results/asap7/pimc/$(ECO_NAME)
ECO_THREADS       ?= 4
ECO_ROUTE_THREADS ?= 8
ECO_SOURCE_PARTS   = rtl tb model tests scripts doc design.json

# Margins in ps
# Setup 10 ps: the ECO times its new nets without wiring until they are routed.
# Hold 5 ps: the fast pass of release 1.0 moved hold by 1.1 ps with its buffers and the nets routed again around them.
# The ring input hold margin in shift mode is the tester's budget at those ports.
PIMC_ECO_SETUP_MARGIN     ?= 10
PIMC_ECO_HOLD_MARGIN      ?= 5
PIMC_ECO_PORT_HOLD_MARGIN ?= 5
# The ring inputs take LVT buffers, the slowest of the platform's buffers that synthesis may use.
PIMC_ECO_HOLD_CELL        ?= BUFx2_ASAP7_75t_L
ECO_SETTINGS = PIMC_ECO_SETUP_MARGIN=$(PIMC_ECO_SETUP_MARGIN) PIMC_ECO_HOLD_MARGIN=$(PIMC_ECO_HOLD_MARGIN) \
  PIMC_ECO_PORT_HOLD_MARGIN=$(PIMC_ECO_PORT_HOLD_MARGIN) PIMC_ECO_HOLD_CELL=$(PIMC_ECO_HOLD_CELL)

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEF_DIR     = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS     = $(wildcard $(ECO_LEF_DIR)/asap7sc7p5t_28_*_1x_*.lef) $(ECO_LEF_DIR)/fakeram7_256x32.lef \
  $(ECO_LEF_DIR)/fakeram_256x64.lef
ECO_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
ECO_SEQ_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(ECO_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Run an ECO stage unless its key is unchanged and its output is there, as run_stage does for the flow
# $(1) stage, $(2) stage before, $(3) input files, $(4) command, $(5) output, $(6) settings
define eco_stage
	@mkdir -p $(ECO_KEYS) $(ECO_BUILD)
	@key=$$( { cat $(ECO_KEYS)/$(2).key 2>/dev/null; echo '$(6)'; for file in $(3); do sha256sum < $$file || echo missing $$file; done; } \
	  | sha256sum | cut -c1-16 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(ECO_KEYS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): unchanged, key $$key"; \
	else \
	  echo "$(1): running, key $$key, log $(ECO_BUILD)/$(1).log"; \
	  rm -f $(ECO_KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  { $(4); } 2>&1 | tee $(ECO_BUILD)/$(1).log | awk '/^(eco_|ECO timing|netlist_diff: (pass|every reused|patch:)|chain [0-9])/ { print; fflush() }' \
	    || { tail -40 $(ECO_BUILD)/$(1).log; echo "$(1): failed, log $(ECO_BUILD)/$(1).log"; exit 1; }; \
	  echo $$key > $(ECO_KEYS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: eco-source eco-synth eco-diff eco-release eco-check

# Patched copy of the sources
ECO_SOURCE_INPUTS = $(ECO_PATCH) eco/source_design.py $(shell find $(ECO_SOURCE_PARTS) -type f 2>/dev/null | sort)
ECO_SOURCE_COMMAND = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r $(ECO_SOURCE_PARTS) $(ECO_SOURCE)/ \
  && patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
  && grep -v '^\s*\(\#\|//\|$$\)' $(ECO_SOURCE)/rtl/files.f | sed 's|^\([^/]\)|$(ECO_SOURCE)/\1|' > $(ECO_BUILD)/files.f \
  && python3 eco/source_design.py $(ECO_SOURCE) $(CURDIR)

eco-source:
	@test -n "$(ECO_PATCH)" && test -s "$(ECO_PATCH)" || { echo "eco-source: no patch given (ECO_PATCH=$(ECO_PATCH))"; exit 1; }
	$(call eco_stage,eco_source,none,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_COMMAND),$(ECO_BUILD)/files.f)

# Synthesis of the patched copy with the flow's settings
# Each stage from here is keyed by the files that it reads, not by the stage before it, so that a change to the
# documents or the bench in the patch synthesizes nothing again, and an unchanged netlist routes nothing again.
ECO_SYNTH_INPUTS = constraints/func.sdc flow/config.mk flow/setup.tcl $(ECO_BUILD)/files.f $(shell cat $(ECO_BUILD)/files.f 2>/dev/null)
eco-synth: eco-source
	$(call eco_stage,eco_synth,none,$(ECO_SYNTH_INPUTS),$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) \
	  FLOW_VARIANT=$(ECO_NAME) RTL_LIST=$(ECO_BUILD)/files.f do-yosys-canonicalize do-yosys,$(ECO_SYNTH_RESULTS)/1_2_yosys.v)

# Register-by-register difference against release 1.0's synthesis
ECO_DIFF_INPUTS = eco/netlist_diff.py $(ECO_START_NETLIST) $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_DIFF_COMMAND = python3 eco/netlist_diff.py $(ECO_START_NETLIST) $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --patch $(ECO_BUILD)/$(ECO_NAME).eco --summary $(ECO_BUILD)/$(ECO_NAME).json
eco-diff: eco-synth
	$(call eco_stage,eco_diff,none,$(ECO_DIFF_INPUTS),$(ECO_DIFF_COMMAND),$(ECO_BUILD)/$(ECO_NAME).eco)
	@tail -1 $(ECO_BUILD)/eco_diff.log

# ECO on the final database, in two passes of one session for each corner and mode
# The first pass applies the patch, repairs with the new nets unwired, routes and extracts. The second repairs
# again on those parasitics and routes only what it changes: one rewired adder output read 19.6 ps of setup before
# routing and -35.9 ps after it. The shift sessions time the clock gates with Liberty copies whose ICG clock arcs
# carry no condition, as sign-off does.
ECO_STAGE_INPUTS = $(ECO_BUILD)/$(ECO_NAME).eco eco/eco.tcl eco/eco_load.tcl eco/eco_repair.tcl eco/eco_route.tcl flow/reroute.tcl \
  eco/clock_gate_liberty.py constraints/func.sdc constraints/shift.sdc $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef
ECO_RUN = $(ECO_ORFS) FLOW_VARIANT=$(ECO_NAME) $(ECO_SETTINGS) NUM_CORES=$(ECO_THREADS) run
ECO_FUNC = PIMC_ECO_MODE=func PIMC_ECO_SDC=$(CURDIR)/constraints/func.sdc
ECO_SHIFT = PIMC_ECO_MODE=shift PIMC_ECO_SDC=$(CURDIR)/constraints/shift.sdc PIMC_ECO_LIBERTY_ROOT=$(ECO_BUILD)/liberty
ECO_REPAIR = RUN_SCRIPT=$(CURDIR)/eco/eco_repair.tcl
ECO_ROUTE = $(ECO_ORFS) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(ECO_ROUTE_THREADS) CORNERS=fast run \
  RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl
ECO_FIRST = PIMC_ECO_SPEF=$(ECO_START)/6_final.spef
ECO_SECOND = PIMC_ECO_SPEF=$(PATCH_RESULTS)/eco_5_route.spef PIMC_ECO_FIX=1
ECO_STAGE_COMMAND = \
  echo "eco_release: Liberty copies for shift mode" && python3 eco/clock_gate_liberty.py $(ECO_BUILD)/liberty $(ECO_SEQ_LIBERTY) \
  && echo "eco_release: apply, func at slow" && $(ECO_RUN) CORNERS=slow $(ECO_FUNC) $(ECO_FIRST) \
    PIMC_ECO_DATABASE=$(ECO_START)/6_final.odb PIMC_ECO_PATCH=$(ECO_BUILD)/$(ECO_NAME).eco \
    PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_1_apply.odb RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_1_apply \
  && echo "eco_release: hold, func at fast" && $(ECO_RUN) CORNERS=fast $(ECO_FUNC) $(ECO_FIRST) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_1_apply.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_2_func_fast.odb \
    RUN_LOG_NAME_STEM=eco_2_func_fast \
  && echo "eco_release: hold, shift at slow" && $(ECO_RUN) CORNERS=slow $(ECO_SHIFT) $(ECO_FIRST) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_2_func_fast.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_3_shift_slow.odb \
    RUN_LOG_NAME_STEM=eco_3_shift_slow \
  && echo "eco_release: hold, shift at fast" && $(ECO_RUN) CORNERS=fast $(ECO_SHIFT) $(ECO_FIRST) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_3_shift_slow.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_4_shift_fast.odb \
    RUN_LOG_NAME_STEM=eco_4_shift_fast \
  && echo "eco_release: route and extract" && $(ECO_ROUTE) PIMC_ECO_ROUTE_MARK=pimc_eco \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_4_shift_fast.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_5_route.odb \
    PIMC_ECO_SPEF_OUTPUT=$(PATCH_RESULTS)/eco_5_route.spef RUN_LOG_NAME_STEM=eco_5_route \
  && echo "eco_release: setup and hold, func at slow, routed" && $(ECO_RUN) CORNERS=slow $(ECO_FUNC) $(ECO_SECOND) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_5_route.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_6_func_slow.odb \
    RUN_LOG_NAME_STEM=eco_6_func_slow \
  && echo "eco_release: hold, func at fast, routed" && $(ECO_RUN) CORNERS=fast $(ECO_FUNC) $(ECO_SECOND) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_6_func_slow.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_7_func_fast.odb \
    RUN_LOG_NAME_STEM=eco_7_func_fast \
  && echo "eco_release: hold, shift at slow, routed" && $(ECO_RUN) CORNERS=slow $(ECO_SHIFT) $(ECO_SECOND) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_7_func_fast.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_8_shift_slow.odb \
    RUN_LOG_NAME_STEM=eco_8_shift_slow \
  && echo "eco_release: hold, shift at fast, routed" && $(ECO_RUN) CORNERS=fast $(ECO_SHIFT) $(ECO_SECOND) $(ECO_REPAIR) \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_8_shift_slow.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_9_shift_fast.odb \
    RUN_LOG_NAME_STEM=eco_9_shift_fast \
  && echo "eco_release: route what the second pass changed" && $(ECO_ROUTE) PIMC_ECO_ROUTE_MARK=pimc_fix \
    PIMC_ECO_DATABASE=$(PATCH_RESULTS)/eco_9_shift_fast.odb PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/6_1_fill.odb \
    RUN_LOG_NAME_STEM=eco_10_route \
  && cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc \
  && echo "eco_release: final report and GDS" && $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_NAME) CORNERS=fast \
    do-6_report do-gds

eco-release: eco-diff $(ECO_START_STAGE)
	$(call eco_stage,eco_release,none,$(ECO_STAGE_INPUTS),$(ECO_STAGE_COMMAND),$(PATCH_RESULTS)/6_final.gds,$(ECO_SETTINGS))

# Timing of the result at each mode and corner, one session each, and its netlist against the patched synthesis
# register by register (the scan chains are flushed by check-scan)
ECO_CHECK_COMMAND = \
  for mode in func shift; do \
    for corner in slow fast; do \
      echo "eco_check: timing, $$mode at $$corner"; \
      $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_NAME) CORNERS=$$corner PIMC_ECO_MODE=$$mode \
        PIMC_ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
        PIMC_ECO_LIBERTY_ROOT=$$([ $$mode = shift ] && echo $(ECO_BUILD)/liberty) \
        PIMC_ECO_DATABASE=$(PATCH_RESULTS)/6_final.odb PIMC_ECO_SPEF=$(PATCH_RESULTS)/6_final.spef \
        PIMC_ECO_OUTPUT=$(PATCH_RESULTS)/eco_timing_$${mode}_$$corner.txt \
        run RUN_SCRIPT=$(CURDIR)/eco/eco_check.tcl RUN_LOG_NAME_STEM=eco_timing_$${mode}_$$corner || exit 1; \
    done; \
  done \
  && python3 eco/netlist_diff.py $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(PATCH_RESULTS)/6_final.v --check --work $(ECO_BUILD)/check.proof \
    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY)

eco-check: eco-release
	$(call eco_stage,eco_check,eco_release,eco/eco_check.tcl eco/netlist_diff.py,$(ECO_CHECK_COMMAND),$(PATCH_RESULTS)/eco_timing_shift_fast.txt)
	@cat $(PATCH_RESULTS)/eco_timing_*.txt
	@awk '$$1 == "func" && $$2 == "slow" && $$4 < 0 { print "eco-check: func setup at slow " $$4 " ps"; bad = 1 } \
	  $$6 < 0 { print "eco-check: " $$1 " hold at " $$2 " " $$6 " ps"; bad = 1 } END { exit bad }' $(PATCH_RESULTS)/eco_timing_*.txt
