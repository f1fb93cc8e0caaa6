# The 100 worst setup endpoints of one database under one SDC, for the
# comparison of the flow's constraints with sign-off's func mode (finding
# C-1; compare_endpoints.py judges the two lists).
#
# Reads DCMP_COMPARE_ODB (a file in RESULTS_DIR) with placement parasitics
# and the SDC DCMP_COMPARE_SDC from the level's constraints, and writes one
# line per endpoint, pin and slack at the slow corner in the SDC's unit (ps), to
# REPORTS_DIR/endpoints_<sdc>.txt (or
# endpoints_<DCMP_COMPARE_LABEL>.txt). Each SDC is read in a session of its own,
# since a second read_sdc adds to the first.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DCMP_COMPARE_ODB)
read_sdc [file join $::env(DCMP_CONSTRAINTS) $::env(DESIGN_NAME) $::env(DCMP_COMPARE_SDC).sdc]
# the level's wire parasitics, as the flow reads them (LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set count 100
set found {}
foreach path_end [find_timing_paths -path_delay max -scenes slow \
                    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend found [list [get_full_name [get_property $path_end endpoint]] \
                   [get_property $path_end slack]]
}
set label $::env(DCMP_COMPARE_SDC)
if {[info exists ::env(DCMP_COMPARE_LABEL)]} {
  set label $::env(DCMP_COMPARE_LABEL)
}
set out [open $::env(REPORTS_DIR)/endpoints_$label.txt w]
foreach entry [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
  puts $out [format "%s %.1f" {*}$entry]
}
close $out
puts "endpoints: [llength $found] listed under $::env(DCMP_COMPARE_SDC).sdc"
