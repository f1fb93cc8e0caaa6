# Placed timing at the slow corner for setup and the fast corner for hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary figures for the run table
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary "placed_cells $cells"
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "setup_slack_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $summary [format "hold_slack_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]
