# Top die from the lane abstract
#
# Lanes stand in two rows of four. The west strip (12 um) holds the west
# ports, the register file and the power sequencer, the north strip (12 um)
# both AXI masters' port registers, and channels of TOP_CHANNEL separate
# the lanes.
# The die is 2:1, so its height follows from its width and the spine takes
# what is left between the rows (about 39 um).
set west_strip 12.0
set north_strip 12.0
set channel $::env(TOP_CHANNEL)

set lane [[ord::get_db] findMaster dcmp_lane]
if {$lane eq "NULL"} {
  error "top size: no dcmp_lane abstract is loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# The core starts two rows above the south edge, because a rail on the die
# edge gets no via to the M5 straps. The south row of lanes stands on it.
set core_bottom 0.54

set width [expr {$west_strip + 4 * $lane_width + 3 * $channel}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {round($width / 2 / 0.54) * 0.54}]
set spine [expr {$height - $core_bottom - $north_strip - 2 * $lane_height}]
if {$spine < 30.0 || $spine > 42.0} {
  error [format "top size: a %.1f um spine is outside 30 to 42 um; reshape the lane" $spine]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $core_bottom $width $height]
puts [format "Top die %.3f x %.3f um, lanes %.3f x %.3f um, spine %.2f um" \
  $width $height $lane_width $lane_height $spine]
