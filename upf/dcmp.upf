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
# The clamps are AND gates instantiated in the RTL (dcmp_clamp), on VDD, with
# an active-low enable from the power sequencer; this rule describes them.
set_isolation ISO_LANE_OUT -domain PD_LANE -applies_to outputs -clamp_value 0 -isolation_supply_set SS_TOP -location parent
set_isolation_control ISO_LANE_OUT -domain PD_LANE -isolation_signal u_pwr/clamp_pass -isolation_sense low

# Both rails are 0.7 V, so no level shifters
set_level_shifter LS_NONE -domain PD_LANE -applies_to both -rule both -no_shift
