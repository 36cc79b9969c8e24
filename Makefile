# pimc build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
BUILD      := $(CURDIR)/build
FLOW_WORK  := $(BUILD)/flow
KEYS       := $(FLOW_WORK)/keys
RESULTS    := $(FLOW_WORK)/results/asap7/pimc/base
# The ECO variants hold the final database, repaired in place from the routed one
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/pimc/eco
HOLD_RESULTS  := $(FLOW_WORK)/results/asap7/pimc/eco_hold
VT_RESULTS    := $(FLOW_WORK)/results/asap7/pimc/vt_swap
SHIFT_RESULTS := $(FLOW_WORK)/results/asap7/pimc/shift_hold
FIX_RESULTS   := $(FLOW_WORK)/results/asap7/pimc/final_fix
FINAL_RESULTS := $(FIX_RESULTS)
LOGS       := $(FLOW_WORK)/logs/asap7/pimc/base
VIEWS      ?= $(BUILD)/views
RTL_LIST   ?= $(CURDIR)/rtl/files.f

# The platform sets DONT_USE_CELLS itself, so the list is passed on the command line.
# DFFHQx4 has no scan twin, so it is kept out of synthesis.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's targets of one stage read each other's results, so the flow runs one target at a time even under
# 'make -j2 signoff', whose two halves are the only work meant to run side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) RTL_LIST=$(RTL_LIST) DONT_USE_CELLS='$(DONT_USE_CELLS)'

RTL_FILES = $(foreach file,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(CURDIR)/$(file)))

# Inputs of each stage
SYNTH_INPUTS        = $(RTL_LIST) $(RTL_FILES) constraints/func.sdc flow/config.mk flow/setup.tcl
FLOORPLAN_INPUTS    = flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS = flow/scan.tcl
PLACE_INPUTS        =
CTS_INPUTS          = flow/clock.tcl flow/restitch.tcl
ROUTE_INPUTS        =
FINAL_INPUTS        =
ECO_INPUTS          = flow/eco.tcl flow/reroute.tcl

# Run an ORFS stage unless its key is unchanged and its database is there
# A key hashes the contents of the stage's input files with the key of the stage before it, so neither the dates nor
# the place of a fresh checkout matter.
# $(1) stage, $(2) stage before, $(3) input files, $(4) ORFS targets, $(5) database, $(6) settings
define run_stage
	@mkdir -p $(KEYS)
	@key=$$( { cat $(KEYS)/$(2).key 2>/dev/null; $(if $(6),echo '$(6)';) for file in $(3); do sha256sum < $$file || echo missing $$file; done; } \
	  | sha256sum | cut -c1-16 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(KEYS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): unchanged, key $$key"; \
	else \
	  echo "$(1): running, key $$key"; \
	  rm -f $(KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  $(ORFS) $(4) > $(FLOW_WORK)/$(1).log 2>&1 || { tail -40 $(FLOW_WORK)/$(1).log; echo "$(1): failed, log $(FLOW_WORK)/$(1).log"; exit 1; }; \
	  echo $$key > $(KEYS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan global_place place cts route final eco eco_hold vt_swap shift_hold final_fix views ci-flow check-floorplan signoff stage-record

synth:
	@mkdir -p $(LOGS)
	@test -s $(RTL_LIST) || { echo "synth: no RTL list at $(RTL_LIST)"; exit 1; }
	$(call run_stage,synth,none,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb)
	@cmp -s $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v || cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,$(RESULTS)/2_floorplan.odb)

global_place: floorplan
	$(call run_stage,global_place,floorplan,$(GLOBAL_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb)

place: global_place
	$(call run_stage,place,global_place,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(RESULTS)/3_place.odb)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),do-cts,$(RESULTS)/4_cts.odb)

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),do-route,$(RESULTS)/5_route.odb)

final: route
	$(call run_stage,final,route,$(FINAL_INPUTS),do-finish do-gds,$(RESULTS)/6_final.gds)

# Repair the last misses on the routed database, one pass a corner, then the flow's final report and GDS
# The slow pass splits slow clock leaves and repairs setup with the slow corner alone, and the fast pass repairs hold
# with the fast corner alone. With both corners loaded, a divided clock takes the slow latency up to its divider at
# the fast corner and hold there reads up to 41 ps wrong. A session of one corner reads sign-off's slack at every
# endpoint (runs/correlation.rst), so the margins cover only what a pass changes after its repair.
# Slow setup margin 20 ps: the leaf splits and rerouting of the earlier single pass took 15.2 ps from the worst path.
# Slow hold margin 0 ps: SS hold has 30 ps to spare, and the fast pass repairs the binding corner.
# Fast hold margin 5 ps: its buffers and the nets routed again around them moved hold by 1.1 ps (run eco-hold).
# Fast setup margin 0 ps: FF setup has 280 ps to spare, so only SS setup binds, and sign-off reads it afterwards.
ECO_SLOW_SETTINGS = CORNERS=slow PIMC_ECO_SETUP_MARGIN=20 PIMC_ECO_HOLD_MARGIN=0
ECO_FAST_SETTINGS = CORNERS=fast PIMC_ECO_SETUP_MARGIN=0 PIMC_ECO_HOLD_MARGIN=5

eco: final
	$(call run_stage,eco,final,$(ECO_INPUTS),FLOW_VARIANT=eco $(ECO_SLOW_SETTINGS) PIMC_ECO_INPUT=$(RESULTS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl do-6_report do-gds,$(ECO_RESULTS)/6_final.gds,$(ECO_SLOW_SETTINGS))

eco_hold: eco
	$(call run_stage,eco_hold,eco,$(ECO_INPUTS),FLOW_VARIANT=eco_hold $(ECO_FAST_SETTINGS) \
	  PIMC_ECO_INPUT=$(ECO_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl do-6_report do-gds,$(HOLD_RESULTS)/6_final.gds,$(ECO_FAST_SETTINGS))

# Run a stage of several commands, keyed as run_stage keys an ORFS stage
# $(1) stage, $(2) stage before, $(3) input files, $(4) shell command, $(5) output, $(6) settings
define run_command_stage
	@mkdir -p $(KEYS)
	@key=$$( { cat $(KEYS)/$(2).key 2>/dev/null; $(if $(6),echo '$(6)';) for file in $(3); do sha256sum < $$file || echo missing $$file; done; } \
	  | sha256sum | cut -c1-16 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(KEYS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): unchanged, key $$key"; \
	else \
	  echo "$(1): running, key $$key"; \
	  rm -f $(KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  { $(4); } > $(FLOW_WORK)/$(1).log 2>&1 || { tail -40 $(FLOW_WORK)/$(1).log; echo "$(1): failed, log $(FLOW_WORK)/$(1).log"; exit 1; }; \
	  echo $$key > $(KEYS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Swap cells off the critical paths to higher thresholds on the routed database, then check each mode and corner
# The swap is chosen at SS in func with the setup margin of the slow repair pass, and each check session compares
# the endpoints under the setup and hold margins with those of the start database, so that no endpoint under a
# margin loses slack. Footprints are equal, so the wiring and its parasitics stay as they are.
VT_SWAP_SETTINGS = PIMC_VT_SETUP_MARGIN=20 PIMC_VT_HOLD_MARGIN=5
VT_SWAP_INPUTS   = flow/vt_swap.tcl eco/clock_gate_liberty.py constraints/func.sdc constraints/shift.sdc
VT_CHECKS        = slow:func fast:func slow:shift fast:shift
VT_ENV = $(VT_SWAP_SETTINGS) FLOW_HOME=$(FLOW_HOME) PIMC_VT_LIBERTY_ROOT=$(BUILD)/liberty-shift \
  PIMC_VT_SPEF=$(HOLD_RESULTS)/6_final.spef
VT_SCRIPT = -exit $(CURDIR)/flow/vt_swap.tcl
# $(1) database, $(2) log stem, $(3) variable naming the endpoint files
vt_checks = pids=""; for check in $(VT_CHECKS); do corner=$${check%:*}; mode=$${check\#*:}; \
    PIMC_VT_STEP=check PIMC_VT_CORNER=$$corner PIMC_VT_MODE=$$mode PIMC_VT_DATABASE=$(1) \
    $(3)=$(VT_RESULTS)/before_$${corner}_$$mode.tsv $(VT_ENV) openroad -no_init -threads 2 $(VT_SCRIPT) > $(VT_RESULTS)/$(2)_$${corner}_$$mode.log 2>&1 & \
    pids="$$pids $$!"; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
    grep -h 'vt_swap: \(PASS\|FAIL\)' $(VT_RESULTS)/$(2)_*.log; exit $$status
VT_SWAP_COMMAND = \
  mkdir -p $(VT_RESULTS) && python3 eco/clock_gate_liberty.py $(BUILD)/liberty-shift $(ECO_SEQ_LIBERTY) \
  && ( $(call vt_checks,$(HOLD_RESULTS)/6_final.odb,before,PIMC_VT_ENDPOINTS) ) \
  && PIMC_VT_STEP=swap PIMC_VT_DATABASE=$(HOLD_RESULTS)/6_final.odb PIMC_VT_OUTPUT=$(VT_RESULTS)/6_final.odb \
    $(VT_ENV) openroad -no_init -threads $(NUM_CORES) $(VT_SCRIPT) \
  && ( $(call vt_checks,$(VT_RESULTS)/6_final.odb,after,PIMC_VT_REFERENCE) ) \
  && cp $(HOLD_RESULTS)/6_final.spef $(HOLD_RESULTS)/6_final.sdc $(VT_RESULTS)/

vt_swap: eco_hold
	$(call run_command_stage,vt_swap,eco_hold,$(VT_SWAP_INPUTS),$(VT_SWAP_COMMAND),$(VT_RESULTS)/6_final.odb,$(VT_SWAP_SETTINGS))

# Delay the ring inputs in shift mode up to the port margin, after the last change to the clock trees and thresholds
# Shift mode budgets ring_in_* from the mean clk_dp arrival, while their flops sit on the clk_cfg tree, and the
# repair passes above time the func constraints only. Each shift session has one corner and the clock-gate Liberty
# copies, as sign-off times shift mode. Margin 5 ps at the ports, the tester's budget there.
# The stage routes the whole block again, so a func session at SS first repairs setup with the slow pass's 20 ps
# margin, and each shift session repairs the nets within 10% of Liberty's 320 ps slew limit. Their global routes are
# made on the block without wires (PIMC_ECO_UNROUTE, eco/eco_repair.tcl).
SHIFT_HOLD_START    = $(VT_RESULTS)
SHIFT_HOLD_SETTINGS = PIMC_ECO_SETUP_MARGIN=0 PIMC_ECO_HOLD_MARGIN=5 PIMC_ECO_PORT_HOLD_MARGIN=5 \
  PIMC_ECO_HOLD_CELL=BUFx2_ASAP7_75t_L PIMC_ECO_SLEW_MARGIN=10 PIMC_ECO_UNROUTE=1
SHIFT_SETUP_SETTINGS = PIMC_ECO_SETUP_MARGIN=20 PIMC_ECO_HOLD_MARGIN=0 PIMC_ECO_UNROUTE=1
SHIFT_HOLD_INPUTS   = eco/eco_repair.tcl eco/eco_load.tcl eco/eco_route.tcl flow/reroute.tcl eco/clock_gate_liberty.py constraints/func.sdc \
  constraints/shift.sdc
SHIFT_HOLD_RUN = $(ORFS) FLOW_VARIANT=shift_hold $(SHIFT_HOLD_SETTINGS) PIMC_ECO_MODE=shift PIMC_ECO_FIX=1 \
  PIMC_ECO_SDC=$(CURDIR)/constraints/shift.sdc PIMC_ECO_LIBERTY_ROOT=$(BUILD)/liberty-shift \
  PIMC_ECO_SPEF=$(SHIFT_HOLD_START)/6_final.spef run RUN_SCRIPT=$(CURDIR)/eco/eco_repair.tcl
SHIFT_SETUP_RUN = $(ORFS) FLOW_VARIANT=shift_hold $(SHIFT_SETUP_SETTINGS) PIMC_ECO_MODE=func PIMC_ECO_FIX=1 \
  PIMC_ECO_SETUP_ALL=1 PIMC_ECO_SDC=$(CURDIR)/constraints/func.sdc PIMC_ECO_SPEF=$(SHIFT_HOLD_START)/6_final.spef \
  run RUN_SCRIPT=$(CURDIR)/eco/eco_repair.tcl
SHIFT_HOLD_COMMAND = \
  mkdir -p $(SHIFT_RESULTS) && touch $(SHIFT_RESULTS)/eco_removed.txt \
  && python3 eco/clock_gate_liberty.py $(BUILD)/liberty-shift $(ECO_SEQ_LIBERTY) \
  && $(SHIFT_SETUP_RUN) CORNERS=slow PIMC_ECO_DATABASE=$(SHIFT_HOLD_START)/6_final.odb \
    PIMC_ECO_OUTPUT=$(SHIFT_RESULTS)/shift_0_setup.odb RUN_LOG_NAME_STEM=shift_0_setup \
  && $(SHIFT_HOLD_RUN) CORNERS=slow PIMC_ECO_DATABASE=$(SHIFT_RESULTS)/shift_0_setup.odb \
    PIMC_ECO_OUTPUT=$(SHIFT_RESULTS)/shift_1_slow.odb RUN_LOG_NAME_STEM=shift_1_slow \
  && $(SHIFT_HOLD_RUN) CORNERS=fast PIMC_ECO_DATABASE=$(SHIFT_RESULTS)/shift_1_slow.odb \
    PIMC_ECO_OUTPUT=$(SHIFT_RESULTS)/shift_2_fast.odb RUN_LOG_NAME_STEM=shift_2_fast \
  && $(ORFS) FLOW_VARIANT=shift_hold CORNERS=fast run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl PIMC_ECO_ROUTE_MARK=pimc_fix PIMC_ECO_ROUTE_ALL=1 \
    PIMC_ECO_DATABASE=$(SHIFT_RESULTS)/shift_2_fast.odb PIMC_ECO_OUTPUT=$(SHIFT_RESULTS)/6_1_fill.odb \
    RUN_LOG_NAME_STEM=shift_3_route \
  && cp $(SHIFT_HOLD_START)/6_final.sdc $(SHIFT_RESULTS)/6_1_fill.sdc \
  && cp $(SHIFT_HOLD_START)/6_final.sdc $(SHIFT_RESULTS)/6_final.sdc \
  && $(ORFS) FLOW_VARIANT=shift_hold do-6_report do-gds

shift_hold: vt_swap
	$(call run_command_stage,shift_hold,vt_swap,$(SHIFT_HOLD_INPUTS),$(SHIFT_HOLD_COMMAND),$(SHIFT_RESULTS)/6_final.gds,$(SHIFT_HOLD_SETTINGS) $(SHIFT_SETUP_SETTINGS))

# Repair the last slew, skew and setup misses by threshold swaps on the routed database, then check each mode and
# corner
# The whole-block routing of the stage before leaves a few pins near the slew limit and moves leaf arrivals, and a
# threshold swap keeps every wire. Slew margin 5% of the 320 ps limit at SS. Skew margin 4 ps under the 80 ps
# target, since the swaps move clock pin loads by less than 1 ps. The first check sessions record every endpoint
# under 20 ps, so that the swaps can keep each register's hold over 5 ps, and the last ones compare every endpoint
# under the setup and hold margins with the start database, as those of the threshold swap do. The script's setup
# target is 3 ps at SS, where the stage's timer and sign-off agree within 50 ps of the limit (runs/correlation.rst).
FIX_SETTINGS = PIMC_FIX_SLEW_MARGIN=5 PIMC_FIX_SKEW_MARGIN=4 PIMC_FIX_SETUP_MARGIN=20 PIMC_FIX_HOLD_MARGIN=5 \
  PIMC_FIX_RECORD_MARGIN=20
FIX_RECORD   = PIMC_VT_SETUP_MARGIN=20 PIMC_VT_HOLD_MARGIN=20
FIX_INPUTS   = flow/final_fix.tcl flow/vt_swap.tcl eco/clock_gate_liberty.py constraints/func.sdc constraints/shift.sdc
FIX_CHECKS   = $(foreach check,$(VT_CHECKS),$(FIX_RESULTS)/before_$(subst :,_,$(check)).tsv)
# $(1) database, $(2) SPEF, $(3) log stem, $(4) variable naming the endpoint files, $(5) margins
fix_checks = pids=""; for check in $(VT_CHECKS); do corner=$${check%:*}; mode=$${check\#*:}; \
    PIMC_VT_STEP=check PIMC_VT_CORNER=$$corner PIMC_VT_MODE=$$mode PIMC_VT_DATABASE=$(1) PIMC_VT_SPEF=$(2) \
    $(4)=$(FIX_RESULTS)/before_$${corner}_$$mode.tsv $(5) FLOW_HOME=$(FLOW_HOME) \
    PIMC_VT_LIBERTY_ROOT=$(BUILD)/liberty-shift openroad -no_init -threads 2 $(VT_SCRIPT) \
    > $(FIX_RESULTS)/$(3)_$${corner}_$$mode.log 2>&1 & \
    pids="$$pids $$!"; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
    grep -h 'vt_swap: \(PASS\|FAIL\)' $(FIX_RESULTS)/$(3)_*.log; exit $$status
FIX_COMMAND = \
  mkdir -p $(FIX_RESULTS) && python3 eco/clock_gate_liberty.py $(BUILD)/liberty-shift $(ECO_SEQ_LIBERTY) \
  && ( $(call fix_checks,$(SHIFT_RESULTS)/6_final.odb,$(SHIFT_RESULTS)/6_final.spef,before,PIMC_VT_ENDPOINTS,$(FIX_RECORD)) ) \
  && $(FIX_SETTINGS) PIMC_FIX_DATABASE=$(SHIFT_RESULTS)/6_final.odb PIMC_FIX_SPEF=$(SHIFT_RESULTS)/6_final.spef \
    PIMC_FIX_SDC=$(CURDIR)/constraints/func.sdc PIMC_FIX_OUTPUT=$(FIX_RESULTS)/6_1_fill.odb \
    PIMC_FIX_ENDPOINTS="$(FIX_CHECKS)" FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/final_fix.tcl > $(FIX_RESULTS)/final_fix.log 2>&1 \
  && grep '^final_fix: \(.*->\|MISS\|.*skew\|.*setup\)' $(FIX_RESULTS)/final_fix.log \
  && cp $(SHIFT_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc \
  && cp $(SHIFT_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_final.sdc \
  && $(ORFS) FLOW_VARIANT=final_fix do-6_report do-gds \
  && ( $(call fix_checks,$(FIX_RESULTS)/6_final.odb,$(FIX_RESULTS)/6_final.spef,after,PIMC_VT_REFERENCE,$(VT_SWAP_SETTINGS)) )

final_fix: shift_hold
	$(call run_command_stage,final_fix,shift_hold,$(FIX_INPUTS),$(FIX_COMMAND),$(FIX_RESULTS)/6_final.gds,$(FIX_SETTINGS) $(FIX_RECORD))

# Hand-off views, one session for each corner and mode
RUN_NAME   ?= unnamed
VIEW_LIBS   = $(foreach mode,func shift,$(foreach corner,slow typical fast,pimc_$(mode)_$(corner).lib))
VIEW_FILES  = pimc.odb pimc.def pimc.gds pimc.lef pimc.v pimc.spef pimc_func.sdc pimc_shift.sdc $(VIEW_LIBS) \
  pimc_crossings.rpt
VIEW_LOGS  ?= $(FLOW_WORK)
views: final_fix
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	@rm -f $(VIEWS)/MANIFEST $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@echo "views: copying the final database from $(FINAL_RESULTS)"
	cp $(FINAL_RESULTS)/6_final.odb $(VIEWS)/pimc.odb
	cp $(FINAL_RESULTS)/6_final.def $(VIEWS)/pimc.def
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/pimc.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/pimc.v
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/pimc.spef
	@for corner in slow typical fast; do \
	  for mode in func shift; do \
	    echo "views: $$mode at $$corner"; start=$$(date +%s); \
	    PIMC_VIEWS=$(abspath $(VIEWS)) PIMC_CORNER=$$corner PIMC_MODE=$$mode PIMC_RESULTS=$(FINAL_RESULTS) \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl LOG_DIR=$(abspath $(VIEW_LOGS)) RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      > /dev/null 2>&1 || { tail -20 $(VIEW_LOGS)/views_$${mode}_$$corner.log; echo "views: $$mode at $$corner failed"; exit 1; }; \
	    echo "views: $$mode at $$corner done in $$(( $$(date +%s) - start )) s"; \
	  done; \
	done

	@echo "views: crossing report"
	$(MAKE) --no-print-directory -B clock-tables
	$(PYTHON) scripts/check_clocks.py $(REPORTS)/clocks $(VIEWS)/pimc_crossings.rpt --report-only \
	  --database $(FINAL_RESULTS)/6_final.odb --run $(RUN_NAME)

	@echo "views: manifest"
	@cd $(VIEWS) && { \
	  echo "run $(RUN_NAME)"; \
	  echo "database $(FINAL_RESULTS)/6_final.odb"; \
	  echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(test -z "$$(git -C $(CURDIR) status --porcelain)" || echo ' dirty')"; \
	  echo "file size sha256"; \
	  for file in $(VIEW_FILES); do \
	    test -s $$file || { echo "views: $$file missing or empty" >&2; exit 1; }; \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; \
	} > MANIFEST.partial && mv MANIFEST.partial MANIFEST
	cat $(VIEWS)/MANIFEST

# Flow through global placement, then the placed design's checks
ci-flow: global_place
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl PIMC_DATABASE=$(RESULTS)/3_3_place_gp.odb \
	    PIMC_MODE=$$mode 2>&1 | tee $(FLOW_WORK)/check_placed_$$mode.log || exit 1; \
	  ! grep -E "STA-[0-9]+\].* '[^']*' not found" $(FLOW_WORK)/check_placed_$$mode.log || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan

# Starting utilization, outline, macro rows and scan chains on the globally placed database
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PIMC_DATABASE=$(RESULTS)/3_3_place_gp.odb \
	  PIMC_FLOORPLAN_DATABASE=$(RESULTS)/2_floorplan.odb \
	  2>&1 | tee $(FLOW_WORK)/check_floorplan.log

# From RTL to GDS, the hand-off views, sign-off and the project's checks
# The stage record goes first, so that the run's keys and databases are written down whatever the verdict.
signoff: views
	@status=0; $(MAKE) -j1 --no-print-directory stage-record || status=1; \
	signoff run signoff/pimc.toml --record || status=1; \
	$(MAKE) -j1 --no-print-directory -k checks || status=1; exit $$status

# Stage keys and database checksums, which show what a run built and what a later ECO starts from
stage-record: final_fix
	@{ echo "run $(RUN_NAME)"; \
	  for stage in synth floorplan global_place place cts route final eco eco_hold vt_swap shift_hold final_fix; do \
	    echo "key $$stage $$(cat $(KEYS)/$$stage.key)"; \
	  done; \
	  cd $(FLOW_WORK)/results/asap7/pimc && md5sum base/*.odb eco/*.odb eco_hold/*.odb vt_swap/*.odb shift_hold/*.odb final_fix/*.odb | sed 's/^/md5 /'; \
	} > $(BUILD)/stage_record.partial && mv $(BUILD)/stage_record.partial $(BUILD)/stage_record.txt
	cat $(BUILD)/stage_record.txt

include checks.mk
include eco/eco.mk
