# Placement density limits over the spine between lanes 1 and 5 and over
# the south channels on either side of lane 5
#
# In top-route-20 global routing had no overflow, yet detailed routing left
# 540 of its 564 violations in the spine west of its centre (x 160 to 260 um),
# M2 to M4 shorts and spacing among the dispatcher's, the read master's and
# the line arbiter's nets. The global router's usage there was 88% to 92% of
# its capacity in each 20 um of the spine (hundreds of its cells at 95% or
# more), against 46% to 85% in the rest of the spine: the wires that cross
# the spine there from east to west come on top of those of the cells placed
# there. The placer's own routability mode did not spread them: it counts
# the tiles over the lanes as overflowed (two thirds of all tiles), and its
# inflation stayed under 1%.
#
# A partial placement blockage over that part of the spine, from lane 1's
# west edge to its east edge, caps the share of it that cells may fill; the
# global placer honours it. With that limit alone (top-route-21's first
# try) the dispatcher's cells went into the south channels between lanes 4
# and 5 and between lanes 5 and 6, and the global route after the tree
# stopped with 30 overflows at the lane edges of the second. Both channels
# therefore get the same limit.
#
# The detailed placer takes a partial blockage for a full one (on trial it
# had not legalised the top after five minutes, against about one without
# it), so the blockages are made ahead of global placement
# (top_gpl_pre.tcl) and removed ahead of detailed placement
# (top_dpl_pre.tcl); the cells stay where global placement left them, give
# or take legalisation.
#
# Trials from the floorplan of top-route-20, with the global route of each
# placed top (clock nets left out) as the judge, in 20 um steps of the spine
# from x 160 to 260 um: mean usage of the router's cells, how many of them
# were at 95% or more, and the overflows in the south channels beside lane 5
# (the others lie over the north row, where the flow's global route after
# the tree cleared top-route-20's):
#
#   limit                 mean usage in the five steps   at 95%   channels   wire
#   none                  88 90 86 90 88                 149      0          1,351,380 um
#   spine 80%             87 88 87 89 86                  82      0          1,363,799 um
#   spine 65%             87 83 84 86 84                  28      128        1,381,889 um
#   spine, channels 65%   86 86 82 85 83                  38      0          1,378,677 um
#   spine 50%             80 79 81 82 79                   7      306        1,436,545 um
#
# At 50% global placement stopped at its iteration limit short of its
# overflow target. The spine and both channels at 65% are taken.

set ::dcmp_spine_max_density 65

# The limited boxes in database units, each {x_lo y_lo x_hi y_hi}: the spine
# between lanes 1 and 5, then the south channels between lanes 4 and 5 and
# between lanes 5 and 6
proc dcmp_spine_boxes {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} {
      continue
    }
    if {[regexp {u_lane([0-9]+)$} [$inst getName] -> number]} {
      set lane($number) [$inst getBBox]
    }
  }
  foreach number {1 4 5 6} {
    if {![info exists lane($number)]} {
      error "spine blockage: lane $number not found"
    }
  }
  set spine [list [$lane(1) xMin] [$lane(5) yMax] [$lane(1) xMax] [$lane(1) yMin]]
  set west [list [$lane(4) xMax] [$lane(5) yMin] [$lane(5) xMin] [$lane(5) yMax]]
  set east [list [$lane(5) xMax] [$lane(5) yMin] [$lane(6) xMin] [$lane(5) yMax]]
  foreach box [list $spine $west $east] {
    lassign $box x_lo y_lo x_hi y_hi
    if {$x_lo >= $x_hi || $y_lo >= $y_hi} {
      error "spine blockage: empty box $box"
    }
  }
  return [list $spine $west $east]
}

# The blockages in the database on those boxes
proc dcmp_spine_blockages_found {} {
  set found {}
  set boxes [dcmp_spine_boxes]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
      lappend found $blockage
    }
  }
  return $found
}

proc dcmp_spine_blockage {} {
  set block [ord::get_db_block]
  if {[llength [dcmp_spine_blockages_found]] > 0} {
    error "spine blockage: already in the database"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach box [dcmp_spine_boxes] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $::dcmp_spine_max_density
    lassign $box x_lo y_lo x_hi y_hi
    puts [format "spine blockage: cells may fill %s%% of x %.2f to %.2f um, y %.2f to %.2f um" \
      $::dcmp_spine_max_density [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}] \
      [expr {$y_lo / double($dbu)}] [expr {$y_hi / double($dbu)}]]
  }
}

proc dcmp_spine_blockage_remove {} {
  set found [dcmp_spine_blockages_found]
  if {[llength $found] != 3} {
    error "spine blockage: [llength $found] of 3 found to remove"
  }
  foreach blockage $found {
    odb::dbBlockage_destroy $blockage
  }
  puts "spine blockage: 3 removed ahead of detailed placement"
}
