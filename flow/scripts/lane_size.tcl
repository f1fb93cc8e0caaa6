# Lane core from the synthesized netlist

# The top places lanes in two rows of four around a 36 um spine, with 12 um
# strips on the west and north and 10 um channels. Its die is
# 12 + 4w + 30 wide and 12 + 2h + 36 tall, and for a 2:1 outline the lane
# must be 13.5 um wider than it is tall.
set width_excess 13.5
set target [expr {$::env(LANE_UTILIZATION) / 100.0}]

# Scan doubles no cell, but each swapped flop grows to its SDFH twin, so
# count that growth now to keep the utilization after the swap.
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
set core_area [expr {($cell_area + $macro_area) / $target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {(-$width_excess + sqrt($width_excess * $width_excess + 4 * $core_area)) / 2}]
  set width [expr {$height + $width_excess}]
  set taps [expr {($height / $row_height) * (2 + $width / 50.0)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
}

# Snap: width to the lcm of the M5 pitch and the site (0.432 um), height to two rows
set width [expr {round($width / 0.432) * 0.432}]
set height [expr {round($height / 0.54) * 0.54}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Lane core %.3f x %.3f um: cells %.1f um2 with scan, macros %.1f um2, about %.0f taps" \
  $width $height $cell_area $macro_area $taps]
