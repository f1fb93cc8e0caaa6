# Lane power grid on VDDL and VSS

set block [ord::get_db_block]
foreach {name type} {VDDL POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Every cell and SRAM in the lane takes VDDL on its VDD pin
add_global_connection -net VDDL -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDDL -ground VSS

# Rails, M5 and M6 straps over the whole lane, SRAMs included, and the
# block pins on M6
define_pdn_grid -name lane -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 every 2.7 um. At 5.4 um a row that starts beside the line SRAM reached
# its first rail via 4.7 um in, and its clock leaf buffer dropped 0.45% of
# VDDL; M5 carries only 6% of the lane's signal demand.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro: tap them from the M5 straps
define_pdn_grid -name sram -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
