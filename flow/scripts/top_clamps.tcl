# After global placement: lane clamps to their lane pins, then scan stitching
#
# The lane output net ahead of a clamp is kept from repair, so a clamp that
# global placement leaves far from its lane pin puts the whole wire on the
# lane's output. On scan_out[14] the clamp then took 191 ps behind 34 fF of
# wire (top-route-2), and top-route-4 had 436 pins over the slew limit, the
# worst at a clamp input. A clamp more than 20 um from its pin is moved to
# the pin, just off the lane edge, and legalisation and repair follow. Each
# lane's clamps have an enable register of their own in the sequencer, since
# one register for all of them missed setup by 317.7 ps (top-place-9).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {*.u_iso.u_clamp.*} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne "dcmp_lane"} {
      continue
    }
    set pin_box [$pin getBBox]
    set lane_box [[$pin getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $reach} {
      continue
    }
    if {$y - [$lane_box yMin] < [$lane_box yMax] - $y} {
      set y [expr {[$lane_box yMin] - 2 * $dbu}]
    } else {
      set y [expr {[$lane_box yMax] + $dbu}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "top_clamps: $moved clamps moved to their lane pins"

source [file join [file dirname [info script]] scan_stitch.tcl]
