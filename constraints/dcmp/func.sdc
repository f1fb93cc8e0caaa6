# Top, functional mode

set clk_period 1066.7
set cfg_clk_period 4000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ports.sdc]
