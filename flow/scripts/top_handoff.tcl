# Top hand-off views at one corner, from the routed top with its extracted
# parasitics and propagated clocks, in a session of its own for each corner.
# The lanes are read as their own views, so the top's Liberty covers the
# paths to the lane pins and the lanes' arcs behind them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] views_common.tcl]
write_level_views dcmp $::env(DCMP_HANDOFF)
