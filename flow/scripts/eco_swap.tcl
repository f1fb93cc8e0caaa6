# Second round of the top's ECO (top_eco.tcl), in a session of its own:
# setup by threshold-voltage swaps on the extracted wires of the routed ECO,
# then hold by swaps to a slower threshold voltage (eco_hold_swap.tcl).
# The variants of a cell differ only in their implant layer, so no wire
# changes. Repair swaps through the global router's callbacks, which remove
# the wires of every net on a swapped cell (1,200 nets for 535 swaps on
# top-route-10's database) and stop the first swap when the router was never
# started (SIGSEGV in addDirtyNet). So this session only finds the swaps and
# writes them out, and eco_apply_swaps.tcl makes them on the routed database.
# DCMP_ECO_ODB, DCMP_ECO_SPEF and the margins DCMP_ECO_SETUP_MARGIN and
# DCMP_ECO_HOLD_MARGIN (ps) in, DCMP_ECO_SWAPS out.

source [file join [file dirname [info script]] top_global_route.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DCMP_ECO_ODB)] 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[[ord::get_db] findMaster dcmp_lane] ne "NULL"} {
  dcmp_keep_clamps
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DCMP_ECO_SPEF)
}

array set master_before {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(DCMP_ECO_SETUP_MARGIN) -repair_tns 100 -sequence "vt_swap" \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
# Hold by swaps to a slower threshold voltage, where setup has room
source [file join [file dirname [info script]] eco_hold_swap.tcl]
eco_hold_swaps $::env(DCMP_ECO_HOLD_MARGIN) $::env(DCMP_ECO_SETUP_MARGIN)

# Only a change of threshold voltage may leave this session
set swaps [open $::env(DCMP_ECO_SWAPS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    error "ECO swaps: repair added $name"
  }
  if {$master eq $master_before($name)} {
    continue
  }
  regsub {_75t_(L|R|SL)$} $master {} family
  regsub {_75t_(L|R|SL)$} $master_before($name) {} family_before
  if {$family ne $family_before} {
    error "ECO swaps: $name changed from $master_before($name) to $master"
  }
  puts $swaps "$name $master"
  incr count
}
close $swaps

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "swapped setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d, %d cells swapped" \
  [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $count]
