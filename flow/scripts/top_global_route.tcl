# Global routing of the top: the lanes' M7 given to the router
#
# The router takes a layer as unreachable over a macro when the macro blocks
# the layer below it and the layer above it is out of range. The lane
# abstract blocks M1 to M6 and M7 is the top's upper layer, so the router
# gave M7 no capacity over any lane (815,000 of 3.5 million tracks), and the
# nets between the spine and the north strip crossed the lanes on blocked
# layers: 71,706 overflows in top-route-1, most of them from about 350
# such nets. M7 is free over the lanes, and the detailed router reads the
# abstract as it is, so while global routing runs the lane's master has the
# class CORE, for which the router applies each obstruction only to its own
# layer. Pin access, placement and repair see the class BLOCK.

# The ECO stage sources this ahead of loading its database, which keeps the
# adjustment of the flow's global route.
if {[ord::get_db_block] ne "NULL"} {
  source [file join [file dirname [info script]] route_layers.tcl]
}

# The clamps behind the lane outputs are kept from repair as well. Their
# inputs are on nets that repair must not touch, and repair_timing's pin swap
# on a clamp stopped the top's repair after global routing with ODB-0372.
# The nets into the clamps are kept too: with one enable register per lane,
# setup repair tried to buffer an enable net ahead of its clamps, which it
# may not change, and stopped with RSZ-3006 (top-route-6, first try).
proc dcmp_keep_clamps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*.u_iso.u_clamp.*} [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# M7 is kept off a strip along each lane's east and west edges. M7 runs
# vertically over the lanes, and the detailed router dropped VIA67 from an M7
# wire just inside a side edge, whose M6 pad (27 nm each side of the via)
# then lay over the lane's M6 straps, which reach the edge: 20 of the 22
# violations at lane side edges in top-route-10 (x = 147.3, 305.9 and
# 441.0 um), all M6 shorts to VDDL or VSS, the other two M4 spacing on the same
# via stacks. With the strip, a via from M7 to M6 lands at least 0.1 um
# outside the lane, and an M7 wire inside the lane has no M6 to reach.
# The strip runs the lane's full height and is made once: the ECO stage
# finds it in the routed database.
set ::dcmp_side_guard_outside 0.1
set ::dcmp_side_guard_inside 0.4
# M6 is also kept off a strip 0.1 um deep in front of the north row's pin
# edges. Top-route-12's detailed route left 96 violations there after ten
# iterations, all within 40 nm of the edge: M6 wires on the last track
# below it (36 nm clear, too little against the lane's obstruction) and the
# M5 ends and M7 vias of their stacks. The strip takes that track and the
# next, so a via from M7 lands lower. The lane pins are on M5 and keep their
# access. The south row's pin edges had no violation and get no strip.
# In top-route-13 the strip did not clear the edge: after five iterations 58
# of the 92 violations were M6 shorts just inside the north row's lanes, to
# their VSS and VDDL straps 1.0 to 1.6 um above the edge.
set ::dcmp_edge_guard_depth 0.1

# The routing grid is moved up by 0.33 um. Its cells are 0.57 um square
# from the die's corner, so the cell row at the north row's pin edge
# (y = 159.30) lay 0.27 um outside the lanes and 0.30 um inside. The nets
# from the spine to the north strip cross those lanes on M7 and leave it in
# that row, where their stacks down to M3 had 0.27 um of room beside the
# lanes' pins: all 96 violations left at that edge in top-route-12 were on
# such nets (29 of the 30 nets, none of them on a lane pin). The south row's
# pin edge (y = 122.04), whose row lay 0.51 um outside, had none. With the
# grid moved, the row at the north edge lies 0.51 um outside and 0.06 um
# inside, and the one at the south edge 0.27 um outside, as the north edge's
# was; the south edge has pins only, which routed clean there at 0.27 um.
set ::dcmp_gcell_size 570
set ::dcmp_grid_origin {0 330}
set ::dcmp_edge_cell_inside {north 60 south 300}

proc dcmp_check_grid {} {
  set block [ord::get_db_block]
  set ys [[$block getGCellGrid] getGridY]
  set step [expr {[lindex $ys 2] - [lindex $ys 1]}]
  if {$step != $::dcmp_gcell_size} {
    error "routing grid: cells of $step dbu, expected $::dcmp_gcell_size"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} { continue }
    set box [$inst getBBox]
    set side [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
    set edge [expr {$side eq "north" ? [$box yMin] : [$box yMax]}]
    # the grid lines on either side of the pin edge
    set below [lindex $ys 0]
    foreach y $ys { if {$y <= $edge} { set below $y } }
    set inside [expr {$side eq "north" ? ($below + $step - $edge) % $step : $edge - $below}]
    if {$inside != [dict get $::dcmp_edge_cell_inside $side]} {
      error "routing grid: [$inst getName] pin edge at $edge, cell row $inside dbu inside the lane"
    }
  }
  puts "routing grid: origin $::dcmp_grid_origin, cells of $step dbu; pin-edge rows inside the lanes (dbu): $::dcmp_edge_cell_inside"
}

# Obstructions on one layer, made once: boxes already in the database (the
# ECO stage reads the routed one) are counted as found
proc dcmp_guard_strips {layer_name strips} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set existing {}
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set made 0
  foreach strip $strips {
    if {[lsearch -exact $existing $strip] < 0} {
      odb::dbObstruction_create $block $layer {*}$strip
      incr made
    }
  }
  return $made
}

proc dcmp_lane_guards {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [expr {round($::dcmp_side_guard_outside * $dbu)}]
  set in [expr {round($::dcmp_side_guard_inside * $dbu)}]
  set depth [expr {round($::dcmp_edge_guard_depth * $dbu)}]
  set sides {}
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} { continue }
    set box [$inst getBBox]
    lappend sides [list [expr {[$box xMin] - $out}] [$box yMin] [expr {[$box xMin] + $in}] [$box yMax]] \
      [list [expr {[$box xMax] - $in}] [$box yMin] [expr {[$box xMax] + $out}] [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
      lappend edges [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
  }
  if {[llength $sides] != 16 || [llength $edges] != 4} {
    error "lane guards: expected 8 lanes, 4 of them in the north row"
  }
  set made [dcmp_guard_strips M7 $sides]
  puts "lane side guards: $made M7 strips made, [expr {16 - $made}] found"
  set made [dcmp_guard_strips M6 $edges]
  puts "north edge guards: $made M6 strips made, [expr {4 - $made}] found"
}

if {[info commands ::dcmp_global_route] eq ""} {
  rename ::global_route ::dcmp_global_route
  proc ::global_route {args} {
    if {![info exists ::dcmp_clamps_kept]} {
      dcmp_keep_clamps
      dcmp_lane_guards
      set ::dcmp_clamps_kept 1
    }
    set lane [[ord::get_db] findMaster dcmp_lane]
    $lane setType CORE
    if {[lsearch -exact $args -grid_origin] < 0} {
      lappend args -grid_origin $::dcmp_grid_origin
    }
    set status [catch {uplevel 1 [list ::dcmp_global_route {*}$args]} result options]
    $lane setType BLOCK
    if {$status == 0 && [lsearch -exact $args -start_incremental] < 0} {
      dcmp_check_grid
    }
    return -options $options $result
  }
}

# Repair after global routing mends setup only. Hold repair places its new
# buffers before it legalises them, some over a lane, and with global-routing
# parasitics the router then looks for pin access on such a buffer: the
# stage stopped with DRT-0073 on two trees (run top-route-4). Hold is
# repaired after the tree, with its margin. Setup needs this repair: the
# placement estimate after the tree missed about 200 ps on paths from the
# spine into the write queue that sign-off measured on the routed top
# (u_axi_wr/u_queue/mem[2][284], -200.0 ps at SS in top-route-4).
if {[info commands ::dcmp_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
  rename ::repair_timing_helper ::dcmp_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::dcmp_repair_timing_helper -setup {*}$args
  }
}
