# Top, scan shift

set clk_period 10000
set cfg_clk_period 10000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]

# Shift holds scan enable high and test mode on, which also holds the lane
# clamps open so that lane chains reach their ports.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ports.sdc]
