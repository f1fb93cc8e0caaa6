# Lane core from the synthesized netlist

# The top places lanes in two rows of four around a 36 um spine, with 12 um
# strips on the west and north and 10 um channels. Its die is
# 12 + 4w + 30 wide and 12 + 2h + 36 tall, and for a 2:1 outline the lane
# must be 13.5 um wider than it is tall.
#
# The core starts two rows above the south edge, where the pins are. A rail
# on the die edge itself gets no via to the M5 straps, because pdngen drops
# every via that would cross the boundary.
set core_bottom 0.54
set width_excess [expr {13.5 + $core_bottom}]
set target [expr {$::env(LANE_UTILIZATION) / 100.0}]

# Scan doubles no cell, but each swapped flop grows to its SDFH twin, so
# count that growth now to keep the utilization after the swap.
#
# Global placement strips the synthesis buffers and buffers again by its own
# need. On the lane it kept about two fifths of their area (5,355 buffers,
# 414 um2, became 1,851 buffers, 161 um2), so they count at that share.
set buffer_share 0.4

# The clock tree, timing repair and hold buffers add to the standard cells
# after placement. The routed lane of lane-route-5 held 4,117.4 um2 of
# standard cells and taps where this estimate gave about 3,810 um2, so the
# cells count 8% larger, and the routed lane lands at the target (54%, as
# the specification's floorplan section defines it) rather than at 55.9%.
set routed_growth $::env(LANE_ROUTED_GROWTH)
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match BUF* [$master getName]]} {
    set area [expr {$area * $buffer_share}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set cell_area [expr {$cell_area + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / 1e6}]
  }
}

# Taps: an endcap at each row end and one tap every 25 um in alternate rows
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set row_height 0.27
set core_area [expr {($cell_area * $routed_growth + $macro_area) / $target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {(-$width_excess + sqrt($width_excess * $width_excess + 4 * $core_area)) / 2}]
  set width [expr {$height + $width_excess}]
  set taps [expr {($height / $row_height) * (2 + $width / 50.0)}]
  set core_area [expr {($cell_area * $routed_growth + $macro_area + $taps * $tap_area) / $target}]
}

# Snap: width to the lcm of the M5 pitch and the site (0.432 um), height to two rows
set width [expr {round($width / 0.432) * 0.432}]
set height [expr {round($height / 0.54) * 0.54}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr {$height + $core_bottom}]]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $core_bottom $width [expr {$height + $core_bottom}]]
puts [format "Lane core %.3f x %.3f um: cells %.1f um2 with scan, macros %.1f um2, about %.0f taps" \
  $width $height $cell_area $macro_area $taps]
