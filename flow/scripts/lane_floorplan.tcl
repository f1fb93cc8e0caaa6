# Lane floorplan: scan flops, then pins

source [file join [file dirname [info script]] scan_swap.tcl]

# Pins
#
# All signal pins sit on the south edge, which faces the spine in the north
# row and, mirrored (MX), in the south row too. They follow the data flow from
# west to east: compressed beats beside the input SRAM, then chunk starts,
# flushes, clock, reset and scan in the middle, and chunk ends and lines
# beside the line buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] pin_groups.tcl]

set groups {src_* chunk_* flush_* {clk rst_n} scan_* done_* line_*}
set ordered [ports_in_groups $groups]
set placed $ordered
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "lane pins: [$bterm getName] belongs to no pin group"
  }
}

# Spread over the edge on M5 tracks, a micron in from each corner. Tracks
# under the M5 strap pairs of the lane grid (offset 0.3 um, pitch 2.7 um,
# 0.312 um for both straps and their gap), and one track either side, are
# left free. A pin there cuts the strap short of the bottom rail, which then
# has no via to the grid.
set pitch 0.048
set offset 0.012
set strap_offset 0.3
set strap_pitch 2.7
set strap_span 0.312
set first [expr {int(ceil((1.0 - $offset) / $pitch))}]
set last [expr {int(floor(([$die dx] / double($dbu) - 1.0 - $offset) / $pitch))}]
set tracks {}
for {set track $first} {$track <= $last} {incr track} {
  set x [expr {$offset + $track * $pitch}]
  set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {$phase - 0.012 < $strap_span + $pitch || $phase + 0.012 > $strap_pitch - $pitch} {
    continue
  }
  lappend tracks $x
}
source [file join [file dirname [info script]] spread_tracks.tcl]
set count [llength $ordered]
foreach name $ordered x [spread_tracks $tracks $count "lane pins on the south edge"] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
puts "Lane pins: $count on the south edge"
