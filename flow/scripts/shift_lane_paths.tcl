# Shift-mode paths at the lanes' pins on the placed top, ideal clocks
#
# Run through ORFS's run target on the top (RUN_SCRIPT), with DCMP_SHIFT_SDC
# naming the shift constraints to read. It fails unless every lane has timed
# paths that end at its scan inputs and start at its scan outputs.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DCMP_SHIFT_SDC)
# the level's wire parasitics, as the flow reads them (LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/shift_lane_paths.txt w]
set missing 0
foreach lane [get_cells -filter "ref_name == dcmp_lane" *] {
  set name [get_full_name $lane]
  set into [sta::find_timing_paths -to [get_pins $name/scan_in*] -path_delay min_max -group_path_count 1000 -endpoint_path_count 1]
  set from [sta::find_timing_paths -from [get_pins $name/scan_out*] -path_delay min_max -group_path_count 1000 -endpoint_path_count 1]
  puts $report [format "%s: %d paths into scan_in, %d from scan_out" $name [llength $into] [llength $from]]
  if {[llength $into] == 0 || [llength $from] == 0} {
    incr missing
  }
}
puts $report "lanes without timed scan paths: $missing"
close $report
report_checks -to [get_pins u_lane0/scan_in*] -path_delay min_max -format end >> $::env(REPORTS_DIR)/shift_lane_paths.txt
puts [exec cat $::env(REPORTS_DIR)/shift_lane_paths.txt]
if {$missing > 0} {
  error "shift lane paths: $missing lanes have no timed path at their scan pins"
}
