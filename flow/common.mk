# Settings that both levels share, included by each level's config.mk after
# its name and sources. A level sets what differs: libraries, floorplan,
# routing layers, grid, scan chains and placement density.

export PLATFORM = asap7

# Libraries: LVT gives the flops and clock buffers, SLVT only where repair
# needs it. Synthesis maps at the slow corner; repair works at both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066

# Placement
export MIN_ROUTING_LAYER = M2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree: the tree is built without the flow's repair, which the hook
# after it runs with the flow's SDC
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCMP_SCRIPTS)/post_cts.tcl
export DCMP_FLOW_SDC = $(SDC_FILE)

# Run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
