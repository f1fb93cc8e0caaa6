# Lane partition dcmp_lane on VDDL

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DCMP_SCRIPTS = $(DCMP_ROOT)/flow/scripts
include $(DCMP_ROOT)/flow/common.mk

export DESIGN_NAME = dcmp_lane
export DESIGN_NICKNAME = dcmp_lane

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DCMP_ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(DCMP_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(DCMP_ROOT)/constraints/dcmp_lane/flow.sdc
export DCMP_CONSTRAINTS = $(DCMP_ROOT)/constraints

# Libraries: the three SRAMs
SRAM_NAMES = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the core is sized in the pre-floorplan hook, macros and pins by script
export PRE_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/lane_size.tcl
export POST_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/lane_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DCMP_SCRIPTS)/lane_macros.tcl
export LANE_UTILIZATION = 54
export LANE_ROUTED_GROWTH = 1.08
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(DCMP_SCRIPTS)/lane_pdn.tcl

# Scan: two chains on clk
export SCAN_CHAINS = clk:0 clk:1
export POST_GLOBAL_PLACE_TCL = $(DCMP_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.68
