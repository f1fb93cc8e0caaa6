# Top power grid: VDD over the spine and strips, VDDL over each lane, VSS
# throughout. M8 and M9 carry only supply and meet the bumps.

set block [ord::get_db_block]
foreach {name type} {VDD POWER VDDL POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Lanes by master
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_lane"} {
    lappend lanes [$inst getName]
  }
}
set lane_pattern "^([join [lmap name $lanes {string map {. \\.} $name}] |])\$"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDDL -inst_pattern $lane_pattern -pin_pattern {^VDDL$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDL

# Top logic: rails, M5 and M6 straps as in the lanes, M7 straps, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains {CORE}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's default cut arrays break V6 and V8 spacing, so give them a pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Each lane: VDDL and VSS straps on M7 to M9 over its own area, joined to its
# M6 block pins
foreach name $lanes {
  set grid "lane_[string map {. _} $name]"
  define_pdn_grid -name $grid -voltage_domains {CORE} -macro -instances $name -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 -nets {VDDL VSS}
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDDL VSS}
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDDL VSS}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}
