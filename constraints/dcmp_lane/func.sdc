# Lane, functional mode

set clk_period 1066.7
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]

# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
