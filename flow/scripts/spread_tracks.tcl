# Shared by both floorplans: choose $count positions spread evenly over the
# free tracks $tracks, from the first to the last, or stop with $what in the
# message when they do not fit.

proc spread_tracks {tracks count what} {
  if {[llength $tracks] < $count} {
    error "$what: $count pins do not fit"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {int(round($index * ([llength $tracks] - 1) / double(max($count - 1, 1))))}]]
  }
  return $chosen
}
