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

# Scan enable and test mode change only when the tester moves between shift,
# capture and functional operation, at the 10 ns test clock. Their paths get
# as many whole periods of the capturing clock as fit in 10 ns (9 of clk, 2 of
# cfg_clk) for setup and keep their hold check at the launch edge. Timed at
# speed, their trees to every scan flop and lane clamp would be sized for a
# rate they never see.
set test_inputs [get_ports {scan_en test_mode}]
set_multicycle_path -setup 9 -from $test_inputs -to [get_clocks clk]
set_multicycle_path -hold 8 -from $test_inputs -to [get_clocks clk]
set_multicycle_path -setup 2 -from $test_inputs -to [get_clocks cfg_clk]
set_multicycle_path -hold 1 -from $test_inputs -to [get_clocks cfg_clk]
