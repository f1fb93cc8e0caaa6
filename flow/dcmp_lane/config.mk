# Lane partition dcmp_lane on VDDL

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DCMP_SCRIPTS = $(DCMP_ROOT)/flow/scripts

export DESIGN_NAME = dcmp_lane
export DESIGN_NICKNAME = dcmp_lane
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DCMP_ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(DCMP_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(DCMP_ROOT)/constraints/dcmp_lane/flow.sdc
export DCMP_CONSTRAINTS = $(DCMP_ROOT)/constraints

# Libraries: LVT gives the flops and clock buffers, SLVT only where repair needs it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066

# Floorplan: the core is sized in the pre-floorplan hook, macros and pins by script
export PRE_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/lane_size.tcl
export POST_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/lane_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DCMP_SCRIPTS)/lane_macros.tcl
export LANE_UTILIZATION = 54
export LANE_ROUTED_GROWTH = 1.08
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(DCMP_SCRIPTS)/lane_pdn.tcl

# Scan: two chains on clk
export SCAN_CHAINS = clk:0 clk:1
export POST_GLOBAL_PLACE_TCL = $(DCMP_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCMP_SCRIPTS)/post_cts.tcl
export DCMP_FLOW_SDC = $(SDC_FILE)

# Run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
