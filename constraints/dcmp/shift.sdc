# Top, scan shift

set clk_period 10000
set cfg_clk_period 10000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]

# Test mode is held on, which also holds the lane clamps open so that lane
# chains reach their ports. Scan enable is left free: held at 1 it would hold
# SE of every lane clock gate, and the timer then passes no rising edge
# through the gate, so no path into or out of a lane would be timed. Capture
# paths are timed with the shift paths, at the same 10 ns clock.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.sdc]

# The tester takes half of the shift period on the scan ports, in place of
# the tenth that they get in the functional modes.
port_budget $outside $scan_clk_ports [expr {0.5 * $clk_period}]
port_budget $cfg_outside [get_ports {scan_in[19] scan_out[19]}] [expr {0.5 * $cfg_clk_period}]
