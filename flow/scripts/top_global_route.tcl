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
# The north row's pin edges get no strip of their own. Top-route-12's
# detailed route left 96 violations there after ten iterations, all on nets
# from the spine to the north strip that leave M7 in the routing-grid row
# across the edge (0.27 um of it outside the lanes), against none at the
# south row's pin edges (0.51 um outside). An M6 strip 0.1 um deep in front
# of the edge (top-route-13) moved those stacks into the lanes: after five
# iterations 58 of 92 violations were M6 shorts to the lanes' VSS and VDDL
# straps 1.0 to 1.6 um above the edge. The router's -grid_origin does not
# move its grid: it shifts only the guides that it writes, so the grid row
# cannot be moved that way either. The cause lay in the spine's M7 straps,
# and north_edge_guards.tcl closes their tracks over the lanes.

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
  set sides {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} { continue }
    set box [$inst getBBox]
    lappend sides [list [expr {[$box xMin] - $out}] [$box yMin] [expr {[$box xMin] + $in}] [$box yMax]] \
      [list [expr {[$box xMax] - $in}] [$box yMin] [expr {[$box xMax] + $out}] [$box yMax]]
  }
  if {[llength $sides] != 16} {
    error "lane guards: expected 8 lanes"
  }
  set made [dcmp_guard_strips M7 $sides]
  puts "lane side guards: $made M7 strips made, [expr {16 - $made}] found"
}

source [file join [file dirname [info script]] north_edge_guards.tcl]

if {[info commands ::dcmp_global_route] eq ""} {
  rename ::global_route ::dcmp_global_route
  proc ::global_route {args} {
    if {![info exists ::dcmp_clamps_kept]} {
      dcmp_keep_clamps
      dcmp_lane_guards
      dcmp_north_edge_guards
      set ::dcmp_clamps_kept 1
    }
    set lane [[ord::get_db] findMaster dcmp_lane]
    $lane setType CORE
    set status [catch {uplevel 1 [list ::dcmp_global_route {*}$args]} result options]
    $lane setType BLOCK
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
