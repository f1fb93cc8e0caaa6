# Top dcmp on VDD, with eight hardened lanes

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DCMP_SCRIPTS = $(DCMP_ROOT)/flow/scripts
DCMP_VIEWS ?= $(DCMP_ROOT)/build/flow/dcmp_lane/views

export DESIGN_NAME = dcmp
export DESIGN_NICKNAME = dcmp
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DCMP_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(DCMP_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(DCMP_ROOT)/constraints/dcmp/flow.sdc
export DCMP_CONSTRAINTS = $(DCMP_ROOT)/constraints

# Libraries: the lane is a hardened macro with a view per corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(DCMP_VIEWS)/dcmp_lane.lef
export ADDITIONAL_LIBS = $(DCMP_VIEWS)/dcmp_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DCMP_VIEWS)/dcmp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DCMP_VIEWS)/dcmp_lane_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = dcmp_lane
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066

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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(DCMP_SCRIPTS)/top_pdn.tcl

# Scan: three chains on clk, one on cfg_clk. The hook after global placement
# first moves the lane clamps to their lane pins.
export SCAN_CHAINS = clk:16 clk:17 clk:18 cfg_clk:19
export POST_GLOBAL_PLACE_TCL = $(DCMP_SCRIPTS)/top_clamps.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCMP_SCRIPTS)/post_cts.tcl
export DCMP_FLOW_SDC = $(SDC_FILE)

# Final report
export PRE_FINAL_REPORT_TCL = $(DCMP_SCRIPTS)/layer_rc.tcl

# Run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
