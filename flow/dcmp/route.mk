# Top from the clock tree on: the placement settings of config.mk and what
# the tree, routing and the final report add. The lane is read from its
# hand-off views, written from the routed lane, and its GDS is merged.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree: wires on M5, large buffers; the lanes' clock pins carry their
# insertion delay in the views (min and max clock tree path), which the tree
# builder balances against. The registers above the north row's middle get
# a tree of their own, tapped from the main tree after it is built
# (top_clock_strip.tcl); then timing is repaired as at the lane.
export PRE_CTS_TCL = $(DCMP_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(DCMP_SCRIPTS)/top_post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Buffers every 60 um on the tree's wires. The clock enters on the west edge
# and its tree spans 575 um. With the builder's own spacing, trial trees on
# the placed top had a median register latency of 630 to 810 ps at SS and a
# spread of 280 ps; at 60 um, 587 ps and 100 ps from the tenth to the 99th
# percentile, with the lanes' clock pins about their insertion delay earlier.
export CTS_BUF_DISTANCE = 60

# GDS: the routed lane
export ADDITIONAL_GDS = $(DCMP_LANE_GDS)

# Global routing: a tenth of each layer reserved, and M7 over the lanes.
# Setup is repaired after it, and hold is not (top_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(DCMP_SCRIPTS)/top_global_route.tcl
