# Top with the lanes powered off

set clk_period 1066.7
set cfg_clk_period 4000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir lane_boundary.sdc]

# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# With VDDL off the power sequencer holds every lane clock gate shut, so
# ENA of each ICG that feeds a lane clk pin is 0 and no lane clock runs.
set_case_analysis 0 [lane_clock_gate_enables]

# The clamps are active: the enable input of every AND clamp on a
# lane output is 0, so no lane output reaches a top register.
set_case_analysis 0 [lane_clamp_enables]

source [file join $constraints_dir ports.sdc]
