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

if {[info commands ::dcmp_global_route] eq ""} {
  rename ::global_route ::dcmp_global_route
  proc ::global_route {args} {
    if {![info exists ::dcmp_clamps_kept]} {
      dcmp_keep_clamps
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
