# Placed timing at the slow corner for setup and the fast corner for hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/place_timing.txt
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary figures for the run table
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary "placed_cells $cells"
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_slack_slow_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $summary [format "setup_tns_slow_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts $summary [format "hold_slack_fast_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]

# Legality and supplies, after the figures. Both commands stop the run on an
# illegal macro or cell, or on a supply pin that its grid does not reach. The
# top's VDDL has no pins of its own, because the bumps feed it.
check_placement -verbose
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    check_power_grid -net [$net getName]
  } else {
    check_power_grid -net [$net getName] -dont_require_terminals
  }
}
