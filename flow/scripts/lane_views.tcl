# Lane timing view at one corner, and its abstract
#
# Run once for each corner in a session of its own: with both corners loaded
# the fast view takes the slow clock-to-output. The constraints are the clock
# alone, because a driving cell on the clock port would be counted into every
# arc of the view. The view is written from the placed lane with an ideal
# clock, so it has no insertion delay until it is written again from the
# lane with its tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set clk_period 1066.7
read_sdc [file join $::env(DCMP_CONSTRAINTS) dcmp_lane clocks.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] views_common.tcl]
write_level_views dcmp_lane $::env(DCMP_VIEWS)
