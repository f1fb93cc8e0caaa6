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

# The clk-to-cfg_clk bound of clocks.sdc is a max delay of one clk period,
# and a max delay outranks a multicycle path, so without this line the test
# inputs' paths to cfg_clk flops were held to 1066.7 ps. They were then the
# flow's worst endpoints after global routing (scan-enable pins of u_regs,
# -35.9 ps in top-route-6), which sign-off never times that way: func and
# lanes_off hold scan_en and test_mode by case analysis and shift gives them
# 10 ns. A max delay from the ports themselves is more specific than the one
# between the clocks and replaces it for these paths with the two cfg_clk
# periods that the multicycle above gives. Hold stays as above.
set_max_delay [expr {2 * $cfg_clk_period}] -from $test_inputs -to [get_clocks cfg_clk]

# The scan ports carry data only in shift, which runs at the 10 ns test
# clock: sign-off times them in shift at that clock, and func and lanes_off
# hold test_mode low by case analysis, which holds every scan output low
# behind its AND gate. With test_mode free here they were timed at speed
# with a tenth of the period outside, and a clamp enable to scan_out[14] was
# the flow's worst path at placement (-163.9 ps, top-place-14), one that
# sign-off never times so. They get the same whole periods of the capturing
# clock within 10 ns as scan_en and test_mode, and keep their hold check at
# the launch edge, so that hold repair still sees the shift paths.
set scan_clk_in {}
set scan_clk_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend scan_clk_in [get_ports "scan_in\[$bit\]"]
  lappend scan_clk_out [get_ports "scan_out\[$bit\]"]
}
set_multicycle_path -setup 9 -from $scan_clk_in
set_multicycle_path -hold 8 -from $scan_clk_in
set_multicycle_path -setup 9 -to $scan_clk_out
set_multicycle_path -hold 8 -to $scan_clk_out
set_multicycle_path -setup 2 -from [get_ports {scan_in[19]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[19]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[19]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[19]}]
