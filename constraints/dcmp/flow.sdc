# Top, for the flow: functional clocks with scan enable and test mode left
# free, so that shift paths are repaired for hold along with functional ones.

set clk_period 1066.7
set cfg_clk_period 4000
set constraints_dir [file dirname [info script]]
if {[info exists ::env(DCMP_CONSTRAINTS)]} {
  set constraints_dir [file join $::env(DCMP_CONSTRAINTS) dcmp]
}
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir ports.sdc]
