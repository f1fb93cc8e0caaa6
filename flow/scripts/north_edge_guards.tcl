# North-edge guards for the top's global routing, made beside the lane guards
#
# M7 is kept off the tracks over the north row that run into the spine's M7
# straps. Every VSS strap of the spine's grid (5.4 um pitch) ends 0.072 um
# below the north row's pin edge, and over the lanes those tracks are free:
# a net from the spine to the north strip that crosses a north lane on such
# a track has to leave M7 between the strap's end and the lane, where there
# is no room. All 101 of top-route-15's violations at that edge (M7 shorts
# to VSS at y = 159.221 um, and M5 and M6 spacing to the lanes and end-of-line
# faults of the same nets' stacks) stood at those straps' x positions. An
# obstruction from the strap's end to 1 um inside the lane, 0.1 um wider
# than the strap on each side, closes each such track; M7 over a lane has no
# layer to jog on, so a net then crosses on a free track.
set ::dcmp_edge_guard_inside 1.0
set ::dcmp_edge_guard_side 0.1
set ::dcmp_edge_guard_reach 0.3

proc dcmp_north_edge_guards {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inside [expr {round($::dcmp_edge_guard_inside * $dbu)}]
  set side [expr {round($::dcmp_edge_guard_side * $dbu)}]
  set reach [expr {round($::dcmp_edge_guard_reach * $dbu)}]
  set m7 [[$block getTech] findLayer M7]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcmp_lane" && [$inst getOrient] eq "R0"} {
      lappend edges [$inst getBBox]
    }
  }
  if {[llength $edges] != 4} {
    error "north edge guards: expected 4 lanes in R0, found [llength $edges]"
  }
  set strips {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} { continue }
        foreach lane $edges {
          set edge [$lane yMin]
          if {[$box yMax] <= $edge && [$box yMax] >= $edge - $reach
              && [$box xMax] > [$lane xMin] && [$box xMin] < [$lane xMax]} {
            lappend strips [list [expr {[$box xMin] - $side}] [$box yMax] [expr {[$box xMax] + $side}] [expr {$edge + $inside}]]
          }
        }
      }
    }
  }
  if {[llength $strips] == 0} {
    error "north edge guards: no M7 strap ends below the north row"
  }
  set made [dcmp_guard_strips M7 $strips]
  puts "north edge guards: $made M7 strips made, [expr {[llength $strips] - $made}] found"
}
