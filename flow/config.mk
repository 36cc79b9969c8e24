# pimc flow settings

export DESIGN_NAME     = pimc
export DESIGN_NICKNAME = pimc
export PLATFORM        = asap7

export FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Sources
RTL_LIST ?= $(PROJECT_DIR)/rtl/files.f
export VERILOG_FILES = $(foreach file,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export SYNTH_HDL_FRONTEND = slang
# TAPS = 3 comes nearest the planned size (runs/taps.rst)
export VERILOG_TOP_PARAMS = TAPS 3 NODE_ID 1

export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export PIMC_FUNC_SDC  = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# Macros
MACRO_MASTERS = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The NCO sine tables are 256-word ROMs, which synthesis maps to logic
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
export PIMC_UTILIZATION  = 0.54
export PIMC_ASPECT_RATIO = 2.2
export PIMC_SCAN_AREA    = 0.12
export PIMC_CORE_MARGIN  = 2.16
export PIMC_MACRO_CHANNEL = 8
export PIMC_MIN_GAP      = 12
export PIMC_MAC_DENSITY  = 0.5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
# Detailed routing lost 9 ps of setup against global routing (runs/clock_tree.rst), so repair aims 10 ps past zero
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# Clock tree
export PRE_CTS_TCL  = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clusters of 60 um left 33 clock pins at 82 ps of slew at TT, against 60 ps (run route-frozen)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 45 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export PIMC_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export PIMC_DELAY_CELL = BUFx4_ASAP7_75t_SL
export PIMC_SRAM_CLOCK_CELL = BUFx8_ASAP7_75t_SL
export PIMC_CLOCK_BALANCE = 10
export PIMC_CLOCK_ROUNDS  = 12

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
