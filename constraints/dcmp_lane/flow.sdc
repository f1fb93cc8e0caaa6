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

# Scan enable changes only between shift and capture, which both run at the
# 10 ns test clock, so its paths get nine clk periods (9.6 ns) for setup and
# keep their hold check at the launch edge. Timed at 1 ns, its tree to every
# scan flop would be sized for a speed it never needs.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
