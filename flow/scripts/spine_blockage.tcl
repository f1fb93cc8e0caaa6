# A placement density limit over the spine between lanes 1 and 5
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
# global placer honours it. The detailed placer takes it for a full blockage
# (on trial it had not legalised the top after five minutes, against about
# one without it), so it is made ahead of global placement (top_gpl_pre.tcl)
# and removed ahead of detailed placement (top_dpl_pre.tcl); the cells stay
# where global placement left them, give or take legalisation.
#
# Trials from the floorplan of top-route-20, with the global route of each
# placed top (clock nets left out) as the judge, in 20 um steps of the spine
# from x 160 to 260 um: mean usage of the router's cells, and how many of
# them were at 95% or more:
#
#   limit   mean usage in the five steps   cells at 95%   total overflow   wire
#   none    88 90 86 90 88                 149            474              1,351,380 um
#   65%     87 83 84 86 84                  28            134              1,381,889 um
#   50%     80 79 81 82 79                   7            1,160            1,436,545 um
#
# At 50% global placement stopped at its iteration limit short of its
# overflow target, and the overflow rose elsewhere; 65% is taken.

set ::dcmp_spine_max_density 65

# The spine between lanes 1 and 5 in database units: x_lo y_lo x_hi y_hi
proc dcmp_spine_box {} {
  set block [ord::get_db_block]
  set north NULL
  set south NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} {
      continue
    }
    if {[regexp {u_lane1$} [$inst getName]]} {
      set north $inst
    } elseif {[regexp {u_lane5$} [$inst getName]]} {
      set south $inst
    }
  }
  if {$north eq "NULL" || $south eq "NULL"} {
    error "spine blockage: lanes 1 and 5 not found"
  }
  set x_lo [[$north getBBox] xMin]
  set x_hi [[$north getBBox] xMax]
  set y_lo [[$south getBBox] yMax]
  set y_hi [[$north getBBox] yMin]
  if {$y_lo >= $y_hi} {
    error "spine blockage: lane 5 does not lie below lane 1"
  }
  return [list $x_lo $y_lo $x_hi $y_hi]
}

proc dcmp_spine_blockage_find {} {
  lassign [dcmp_spine_box] x_lo y_lo x_hi y_hi
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x_lo && [$box yMin] == $y_lo && [$box xMax] == $x_hi && [$box yMax] == $y_hi} {
      return $blockage
    }
  }
  return NULL
}

proc dcmp_spine_blockage {} {
  set block [ord::get_db_block]
  lassign [dcmp_spine_box] x_lo y_lo x_hi y_hi
  if {[dcmp_spine_blockage_find] ne "NULL"} {
    error "spine blockage: already in the database"
  }
  set blockage [odb::dbBlockage_create $block $x_lo $y_lo $x_hi $y_hi]
  $blockage setMaxDensity $::dcmp_spine_max_density
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spine blockage: cells may fill %s%% of x %.2f to %.2f um, y %.2f to %.2f um" \
    $::dcmp_spine_max_density [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}] \
    [expr {$y_lo / double($dbu)}] [expr {$y_hi / double($dbu)}]]
}

proc dcmp_spine_blockage_remove {} {
  set blockage [dcmp_spine_blockage_find]
  if {$blockage eq "NULL"} {
    error "spine blockage: none to remove"
  }
  odb::dbBlockage_destroy $blockage
  puts "spine blockage: removed ahead of detailed placement"
}
