# Lane placement
#
# Lanes 0 to 3 form the north row under the north strip and lanes 4 to 7 the
# south row on the core's south edge, west to east, with the spine between.
# South-row lanes are mirrored (MX), so every lane's pins face the spine.
set west_strip 12.0
set north_strip 12.0
set channel $::env(TOP_CHANNEL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_lane"} {
    if {![regexp {u_lane([0-9]+)$} [$inst getName] -> number]} {
      error "lane placement: cannot number lane [$inst getName]"
    }
    lappend lanes [list $number $inst]
  }
}
if {[llength $lanes] != 8} {
  error "lane placement: found [llength $lanes] lanes, expected 8"
}

foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry number inst
  set master [$inst getMaster]
  set lane_width [expr {[$master getWidth] / double($dbu)}]
  set lane_height [expr {[$master getHeight] / double($dbu)}]
  set column [expr {$number % 4}]
  set x [expr {$west_strip + $column * ($lane_width + $channel)}]
  set x [expr {round($x / 0.432) * 0.432}]
  if {$number < 4} {
    set y [expr {$die_height - $north_strip - $lane_height}]
    set y [expr {floor($y / 0.27) * 0.27}]
    # The lane's pins lie along its south edge, 0.192 um tall. The global
    # router's GCells are 0.57 um square here, and a GCell inside the lane
    # has no capacity on the lane's layers. In top-route-7 the north row's
    # edge lay 0.06 um below a GCell boundary, the pins' GCell was wholly
    # inside the lanes, and global routing ended with 202 overflows there
    # after 30 extra iterations. The row moves down by whole rows until
    # the pins' GCell reaches at least 0.24 um below the lane's edge.
    set gcell_nm 570
    while {1} {
      set below [expr {round($y * 1000) % $gcell_nm}]
      if {$below >= 240 && $below + 192 / 2 < $gcell_nm} {
        break
      }
      set y [expr {$y - 0.27}]
    }
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}
