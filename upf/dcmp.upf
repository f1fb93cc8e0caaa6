# Power intent of dcmp: the top on VDD, the lanes on the switched rail VDDL
upf_version 2.1

set_design_top dcmp

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 g_lane6/u_lane6 g_lane7/u_lane7}

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDL -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDDL
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDDL -ports VDDL
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_LANE -function {power VDDL} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_LANE -handle PD_LANE.primary

# Supply states
# VDDL is switched by an external load switch under the power handshake, so
# the block has no switch of its own.
add_power_state SS_TOP -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state SS_LANE -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state SS_LANE -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON && SS_LANE == ON}}
add_power_state PD_TOP -state LANES_OFF {-logic_expr {SS_TOP == ON && SS_LANE == OFF}}

# Lane output isolation
# The clamps are AND gates instantiated in the RTL (dcmp_clamp), on VDD. Each
# lane's clamps have an active-low enable of their own from the power
# sequencer, and these rules describe them.
set_isolation ISO_LANE0_OUT -domain PD_LANE -elements {u_lane0} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[0] -isolation_sense low
set_isolation ISO_LANE1_OUT -domain PD_LANE -elements {u_lane1} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[1] -isolation_sense low
set_isolation ISO_LANE2_OUT -domain PD_LANE -elements {u_lane2} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[2] -isolation_sense low
set_isolation ISO_LANE3_OUT -domain PD_LANE -elements {u_lane3} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[3] -isolation_sense low
set_isolation ISO_LANE4_OUT -domain PD_LANE -elements {u_lane4} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[4] -isolation_sense low
set_isolation ISO_LANE5_OUT -domain PD_LANE -elements {u_lane5} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[5] -isolation_sense low
set_isolation ISO_LANE6_OUT -domain PD_LANE -elements {g_lane6/u_lane6} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[6] -isolation_sense low
set_isolation ISO_LANE7_OUT -domain PD_LANE -elements {g_lane7/u_lane7} -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent -isolation_signal u_pwr/clamp_pass[7] -isolation_sense low

# Both rails are 0.7 V, so no level shifters
set_level_shifter LS_NONE -domain PD_LANE -applies_to both -rule both -no_shift
