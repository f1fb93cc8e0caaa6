# Lane, scan shift

set clk_period 10000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]

# Shift holds scan enable high, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
