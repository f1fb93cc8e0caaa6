# Lane hand-off views at one corner, from the routed lane with its extracted
# parasitics and its propagated clock tree, so that the clock pin carries the
# tree's insertion delay (min and max clock tree path) for the top's tree.
#
# Run once for each corner in a session of its own: with both corners loaded
# the fast view takes the slow clock-to-output. The constraints are the clock
# alone: a driving cell on the clock port would be counted into every arc,
# and uncertainty and derating are the top's to apply.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

create_clock -name clk -period 1066.7 [get_ports clk]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] views_common.tcl]
write_level_views dcmp_lane $::env(DCMP_HANDOFF)
