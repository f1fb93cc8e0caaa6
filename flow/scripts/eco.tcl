# Timing and slew ECO on the routed database, with extracted parasitics.
#
# The flow repairs timing on parasitics estimated from global routing, and
# sign-off extracts the routed wires: on the lane that left reset paths 22 ps
# short and 43 pins over the slew limit (run lane-route-2). OpenRCX with the
# platform's rules read -16.7 ps and the same pins on the routed lane, so this
# stage extracts the routed database, repairs slew and then setup with a
# margin that covers the rest of that difference, and hold with a small
# margin, legalises, routes the signal nets again and fills again.
#
# Input 5_3_fillcell.odb (routed and filled), output 5_route.odb and its SDC,
# which the final stage reads. Figures before and after go to
# reports/.../eco.rpt.

# Setup margin (ps): the lane read 5.3 ps worse in sign-off than in OpenRCX.
set eco_setup_margin 10
# Hold margin (ps), 12: buffers added for setup and slew must not eat the
# fast corner's hold, and flat timing reads a lane's hold 4 to 6 ps worse than
# the lane alone, and with 5 the lane of top-route-7 signed off at +6.2 ps
# at FF.
set eco_hold_margin 12
# Slew margin (%): inside the incremental global route repair_design reads
# the global router's parasitics, not the extracted ones, and found 2 of the
# 32 slew misses that OpenRCX read on the lane of top-route-7 (sign-off: 18
# pins up to 0.327 ns against 0.32). It repairs to 15% under the limit.
set eco_slew_margin 15

source [file join [file dirname [info script]] eco_common.tcl]

set eco_report [open $::env(REPORTS_DIR)/eco.rpt w]
set eco_spef $::env(RESULTS_DIR)/eco.spef

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

eco_extract
eco_figures before

# Where each instance stands, to find the nets to reroute afterwards
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    incr changed
  }
}

# Global routing takes up the changed nets before any wire is removed. Run
# after the removal, on the lane of lane-route-5, its maze routing went on
# for over 90 minutes on one thread, where lane-route-4's took minutes.
global_route -end_incremental

# Detailed routing in a new session routes every net that has a guide, over
# any wires the net already has: with only the touched nets' wires removed,
# the first trial on the lane had 1.2 million violations in its first
# iteration, and with the untouched nets' guides cleared as well, 0.47
# million a third of the way through it. So every signal wire is removed and
# the nets are routed again from the guides, which global routing keeps for
# the untouched nets. With nothing changed the routing stays as it is,
# because at the top a second detailed routing takes as long as the first.
set rerouted 0
if {$changed > 0} {
  set rerouted [eco_clear_nets [$block getNets]]
}
set line "changed or new instances $changed, nets routed again $rerouted"
puts $line
puts $eco_report $line

if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extract_parasitics drops the wires' patches (the detailed router's min-area
# and other patches): the routed lane's DEF held 54,388 patch rectangles
# before it and 3 after. Written after it, lane-route-3 failed the routing
# rules. So the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

eco_extract
eco_figures after
close $eco_report
