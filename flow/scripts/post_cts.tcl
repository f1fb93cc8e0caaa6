# Port budgets follow the built tree: read the constraints again so that
# at_mean_arrival picks a reference register, then repair and legalise.

set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
