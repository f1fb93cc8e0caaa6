# Detailed routing of an ECO's nets (DCMP_ECO_NETS, one name a line) in the
# database DCMP_ECO_ODB, with every other net held; the new wires go to
# DCMP_ECO_WIRES and the router's violations to DCMP_ECO_DRC_OUT

source [file join [file dirname [info script]] eco_hold.tcl]
read_db $::env(DCMP_ECO_ODB)
set block [ord::get_db_block]

set handle [open $::env(DCMP_ECO_NETS)]
set nets {}
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: net $name not found"
  }
  if {[llength [$net getGuides]] == 0} {
    error "ECO route: $name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
close $handle

set held [eco_hold_others $nets]
puts "ECO route: [llength $nets] nets routed, $held held"
set start [clock seconds]
detailed_route -droute_end_iter $::env(DCMP_ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $::env(DCMP_ECO_DRC_OUT)
puts "ECO route: detailed route [expr {[clock seconds] - $start}] s"
eco_write_wires $nets $::env(DCMP_ECO_WIRES)
