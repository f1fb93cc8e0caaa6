# ECO stage of the top, in this pass without changes.
#
# The ECO of eco.tcl routes every signal net of its level again as soon as it
# changes one instance (see there), and at the top that is a second detailed
# routing of about four hours alone (top-route-3). The top's misses that
# repair could reach are hold misses at the port registers, and their cause
# is the clock arrival there (top-route-4: -71 ps left after 140 hold
# buffers in the tree stage), which buffers do not mend. So the routed and
# filled database goes on to the final stage as it is, and sign-off's
# reports give its timing. eco.tcl comes back here once the port registers'
# clock is mended.
#
# Input 5_3_fillcell.odb, output 5_route.odb and its SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
