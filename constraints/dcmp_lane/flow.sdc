# Lane, for the flow: functional clock with scan enable left free, so that
# shift paths are repaired for hold along with functional ones.

set clk_period 1066.7
set constraints_dir [file dirname [info script]]
if {[info exists ::env(DCMP_CONSTRAINTS)]} {
  set constraints_dir [file join $::env(DCMP_CONSTRAINTS) dcmp_lane]
}
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir ports.sdc]
