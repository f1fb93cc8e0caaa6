# Top, after the tree: the north strip's tree is tapped from the main tree
# (top_clock_strip.tcl), then post_cts.tcl as at both levels
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] top_clock_strip.tcl]
set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
estimate_parasitics -placement
dcmp_strip_tap
source [file join [file dirname [info script]] post_cts.tcl]
