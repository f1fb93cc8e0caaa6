# Top ports, by interface. Budgets count from the mean clock arrival at the
# top registers.

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

proc port_budget {clock_words ports max_ps} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $max_ps $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $max_ps $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set data_inputs [get_ports -filter "direction == input" {rst_n cfg_rst_n cmd_* cpl_* reg_* pwr_* axir_* axiw_* scan_* test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4 write and read masters
port_budget $outside [get_ports axiw_*] 693
port_budget $outside [get_ports axir_*] 480

# Command and completion
port_budget $outside [get_ports {cmd_* cpl_*}] 430

# Register port
port_budget $cfg_outside [get_ports reg_*] 2000

# Scan: lane chains and the top's clk chains on clk, the last chain on
# cfg_clk. A lane chain crosses up to 500 um of die between its lane and the
# west edge, so the outside gets a tenth of the period.
set scan_clk_ports [get_ports {scan_en test_mode}]
for {set bit 0} {$bit < 19} {incr bit} {
  lappend scan_clk_ports [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
port_budget $outside $scan_clk_ports [expr {0.1 * $clk_period}]
port_budget $cfg_outside [get_ports {scan_in[19] scan_out[19]}] [expr {0.1 * $cfg_clk_period}]

# The power controller is asynchronous to both clocks. Its request enters a
# two-flop synchroniser, so bound the wire to one clk period and drop hold.
# The zero delays keep the port timed, and the bound replaces their check.
set_input_delay 0 -clock clk [get_ports pwr_off_req]
set_output_delay 0 -clock clk [get_ports pwr_off_ack]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports pwr_off_req]
set_false_path -hold -from [get_ports pwr_off_req]

# The acknowledge leaves a clk flop for the same controller: bound it alike.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports pwr_off_ack]
set_false_path -hold -to [get_ports pwr_off_ack]

# Both resets are asserted asynchronously and reach only the reset
# synchronisers' flops, so bound them to one period of their clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
