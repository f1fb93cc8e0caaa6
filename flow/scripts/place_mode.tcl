# Placed timing of one sign-off mode, ideal clocks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(DCMP_MODE)
read_sdc [file join $::env(DCMP_CONSTRAINTS) $::env(DESIGN_NAME) $mode.sdc]
# the level's wire parasitics, as the flow reads them (LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_$mode.txt w]
puts $report [format "setup_slack_slow_ps_%s %.1f" $mode [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $report [format "setup_tns_slow_ps_%s %.1f" $mode [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts $report [format "hold_slack_fast_ps_%s %.1f" $mode [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/place_$mode.txt]

report_checks -scenes slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/place_${mode}_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 5 >> $::env(REPORTS_DIR)/place_${mode}_paths.txt
