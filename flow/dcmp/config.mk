# Top dcmp on VDD, with eight hardened lanes

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DCMP_SCRIPTS = $(DCMP_ROOT)/flow/scripts
include $(DCMP_ROOT)/flow/common.mk
DCMP_VIEWS ?= $(DCMP_ROOT)/build/flow/dcmp_lane/views

export DESIGN_NAME = dcmp
export DESIGN_NICKNAME = dcmp

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DCMP_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(DCMP_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(DCMP_ROOT)/constraints/dcmp/flow.sdc
export DCMP_CONSTRAINTS = $(DCMP_ROOT)/constraints

# Libraries: the lane is a hardened macro with a view per corner
export ADDITIONAL_LEFS = $(DCMP_VIEWS)/dcmp_lane.lef
export ADDITIONAL_LIBS = $(DCMP_VIEWS)/dcmp_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DCMP_VIEWS)/dcmp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DCMP_VIEWS)/dcmp_lane_fast.lib

# Synthesis: the lane is a black box
export SYNTH_BLACKBOXES = dcmp_lane

# Floorplan: die from the lane abstract, lanes and pins by script. The
# synthesis buffers go before the floorplan's timing repair, which on the
# unplaced top found 5,631 failing endpoints and was still at -2.3 ns after
# seven minutes.
# Placement buffers the nets again.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/top_size.tcl
# Channels between the lanes: the widest that the specification allows (at
# most 12 um) on the site grid of 0.432 um, so that the spine, strips and
# channels hold the top's logic at a lower density than the 10 um channels
# of top-route-6 (85.2% after placement) and the die stays within its goal.
export TOP_CHANNEL = 11.664
export POST_FLOORPLAN_TCL = $(DCMP_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DCMP_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# No rows, rails or M5 straps within 4 um of a lane's pin edge
# (top_tapcell.tcl, top_pdn.tcl)
export TAPCELL_TCL = $(DCMP_SCRIPTS)/top_tapcell.tcl
export TOP_PIN_EDGE_BAND = 4.0
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(DCMP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(DCMP_SCRIPTS)/top_pdn_post.tcl

# Scan: three chains on clk, one on cfg_clk. The hook after global placement
# first moves the lane clamps to their lane pins.
export SCAN_CHAINS = clk:16 clk:17 clk:18 cfg_clk:19
export POST_GLOBAL_PLACE_TCL = $(DCMP_SCRIPTS)/top_clamps.tcl

# Placement. Cells may fill at most 65% of the spine between lanes 1 and 5,
# and of the south channels beside lane 5, during global placement
# (spine_blockage.tcl).
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(DCMP_SCRIPTS)/top_gpl_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(DCMP_SCRIPTS)/top_dpl_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(DCMP_SCRIPTS)/layer_rc.tcl
# The flow's wire estimates with the signal layers scaled to the extracted
# top (top_layer_rc.tcl gives the measurement)
export LAYER_PARASITICS_FILE = $(DCMP_SCRIPTS)/top_layer_rc.tcl
