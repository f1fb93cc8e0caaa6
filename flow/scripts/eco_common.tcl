# Shared opening of the ECO stages at both levels: the routed, filled
# database with the flow's constraints, the line of figures that each round
# writes to the screen and to the open report $::eco_report, and the removal
# of signal wires from a list of nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set line [format "%-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $::eco_report $line
}

# Remove the wires of the signal nets in $nets; returns how many had one
proc eco_clear_nets {nets} {
  set cleared 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
