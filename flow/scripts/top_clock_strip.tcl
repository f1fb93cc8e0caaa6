# The north strip's clock: a tree of its own, tapped from the main tree.
#
# The tree builder places no buffer over a lane, so with one tree for the
# whole top the strip's registers hang on branches in the spine, 120 um away
# through a channel, and their clock arrives late and spread: the AXI write
# data registers at 696 to 952 ps at SS against a sign-off window of 53 ps
# about the mean (run top-route-3), and hold misses of up to -161 ps on the
# AXI read data after the tree (run top-route-4).
#
# Before the tree, dcmp_strip_split moves every register that the clk port
# clocks and that lies above the north row's middle (the north strip and the
# upper halves of the channels and of the west strip) onto a net of its own,
# under a root buffer in the spine at the mouth of the channel between lanes
# 1 and 2, so that the builder gives those registers a tree of their own.
# After the tree, dcmp_strip_tap drives the root from the net of the main
# tree that brings their mean arrival closest to the mean arrival of the
# other registers, at the slow and the fast corner.
#
# Trials on the placed top of top-place-10 (scratch, placement parasitics,
# clock wires on M5, after the tree and its timing repair):
#
#   registers taken   clk registers at SS (ps)   outside 53 ps   hold after repair
#   strip alone       590 to 732, mean 625        349             -49.9 ps
#   from the middle   618 to 685, mean 642          1             +15.0 ps (7,793 buffers)
#
# With the tree of top-route-4 (one tree for the whole top) the north strip's
# write data registers arrived at up to 952 ps. From the middle, all 794
# registers on clk port paths lay within 34 ps of their mean at SS and 14 ps
# at FF.

# The root buffer and its net
set ::dcmp_strip_root clkbuf_north_root
set ::dcmp_strip_net clknet_north
set ::dcmp_strip_buffer BUFx12_ASAP7_75t_L
if {![info exists ::dcmp_strip_from]} {
  set ::dcmp_strip_from 0.5
}

# Lanes by number, from their instance names
proc dcmp_strip_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} {
      continue
    }
    if {![regexp {u_lane([0-9]+)$} [$inst getName] -> number]} {
      error "clock strip: cannot number lane [$inst getName]"
    }
    dict set lanes $number $inst
  }
  if {[dict size $lanes] != 8} {
    error "clock strip: found [dict size $lanes] lanes, expected 8"
  }
  return $lanes
}

proc dcmp_strip_split {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes [dcmp_strip_lanes]
  set west [[dict get $lanes 1] getBBox]
  set east [[dict get $lanes 2] getBBox]
  # The strip's tree takes the registers above the given height of the north
  # row: 1 for the strip alone, less to take the channels' and the west
  # strip's upper parts too
  set row_bottom [[[dict get $lanes 0] getBBox] yMin]
  set row_top [[[dict get $lanes 0] getBBox] yMax]
  set strip_y [expr {$row_bottom + int($::dcmp_strip_from * ($row_top - $row_bottom))}]
  set clk [$block findNet clk]
  if {$clk eq "NULL"} {
    error "clock strip: no net clk"
  }
  set sinks {}
  foreach pin [$clk getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    if {[lindex [$inst getLocation] 1] < $strip_y} {
      continue
    }
    lappend sinks $pin
  }
  if {[llength $sinks] == 0} {
    error "clock strip: no register of clk lies in the north strip"
  }
  set master [[ord::get_db] findMaster $::dcmp_strip_buffer]
  set root [odb::dbInst_create $block $master $::dcmp_strip_root]
  set net [odb::dbNet_create $block $::dcmp_strip_net]
  $net setSigType CLOCK
  [$root findITerm A] connect $clk
  [$root findITerm Y] connect $net
  foreach pin $sinks {
    $pin disconnect
    $pin connect $net
  }
  # In the spine, 3 um below the north row, at the channel's middle
  set x [expr {([$west xMax] + [$east xMin]) / 2 - [$master getWidth] / 2}]
  set y [expr {[$west yMin] - 3 * $dbu}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "clock strip: %d registers of the north strip under %s at (%.2f, %.2f)" \
    [llength $sinks] $::dcmp_strip_root [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Mean of the latest and of the earliest arrival over the clock pins of the
# registers whose clock net's name is, or is not, in the strip's tree
proc dcmp_strip_means {} {
  set block [ord::get_db_block]
  set strip_nets [dcmp_strip_tree_nets]
  foreach kind {strip main} {
    set late($kind) 0.0
    set early($kind) 0.0
    set count($kind) 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [[$pin getNet] getName]
    if {[dict exists $strip_nets $net]} {
      set kind strip
    } elseif {[dcmp_strip_on_clk $net]} {
      set kind main
    } else {
      continue
    }
    set sta_pin [sta::find_pin "[$inst getName]/CLK"]
    set late($kind) [expr {$late($kind) + [get_property $sta_pin arrival_max_rise]}]
    set early($kind) [expr {$early($kind) + [get_property $sta_pin arrival_min_rise]}]
    incr count($kind)
  }
  foreach kind {strip main} {
    if {$count($kind) == 0} {
      error "clock strip: no $kind register found"
    }
  }
  return [list [expr {$late(main) / $count(main)}] [expr {$early(main) / $count(main)}] \
    [expr {$late(strip) / $count(strip)}] [expr {$early(strip) / $count(strip)}] $count(main) $count(strip)]
}

# Nets of the strip's tree: the root's net and every net below it through
# buffers, as a dict
proc dcmp_strip_tree_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo [list [[[$block findInst $::dcmp_strip_root] findITerm Y] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    dict set nets [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $nets [$out getName]]} {
        lappend todo $out
      }
    }
  }
  return $nets
}

# Whether a register's clock net comes from the clk port through buffers
# alone (clock_tree.tcl's dcmp_clock_source), and not through the strip's
# root
proc dcmp_strip_on_clk {net_name} {
  if {![info exists ::dcmp_strip_source($net_name)]} {
    set source [dcmp_clock_source [[ord::get_db_block] findNet $net_name]]
    set ::dcmp_strip_source($net_name) [expr {$source ne {} && [lindex $source 0] eq "clk"}]
  }
  return $::dcmp_strip_source($net_name)
}

# After the tree, with the constraints read and parasitics estimated: drive
# the root from the main tree's net that fits best. Candidates are the nets
# driven by the main tree's buffers within 80 um of the root. Each of the
# best three by estimate is tried, and the one with the smallest error over
# both corners kept.
proc dcmp_strip_tap {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst $::dcmp_strip_root]
  if {$root eq "NULL"} {
    error "clock strip: no root buffer $::dcmp_strip_root"
  }
  set root_a [sta::find_pin "$::dcmp_strip_root/A"]
  lassign [dcmp_strip_means] main_late main_early strip_late strip_early main_count strip_count
  set root_late [get_property $root_a arrival_max_rise]
  set root_early [get_property $root_a arrival_min_rise]
  set want_late [expr {$main_late - ($strip_late - $root_late)}]
  set want_early [expr {$main_early - ($strip_early - $root_early)}]
  puts [format "clock strip: tapped from clk, main %d registers at %.1f / %.1f ps, strip %d at %.1f / %.1f ps (late / early); wanted at the root %.1f / %.1f" \
    $main_count $main_late $main_early $strip_count $strip_late $strip_early $want_late $want_early]

  lassign [$root getLocation] rx ry
  set strip_nets [dcmp_strip_tree_nets]
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || $inst eq $root} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [[$out getNet] getName]
    if {[dict exists $strip_nets $net] || ![dcmp_strip_on_clk $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
    if {$distance > 80} {
      continue
    }
    set y_pin [sta::find_pin "[$inst getName]/Y"]
    set late [get_property $y_pin arrival_max_rise]
    set early [get_property $y_pin arrival_min_rise]
    set error [expr {max(abs($late - $want_late), abs($early - $want_early))}]
    lappend ranked [list $error $net]
  }
  if {[llength $ranked] == 0} {
    error "clock strip: no net of the main tree within 80 um of the root"
  }
  set best ""
  set best_error 1e30
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    set net [lindex $entry 1]
    [$root findITerm A] disconnect
    [$root findITerm A] connect [$block findNet $net]
    estimate_parasitics -placement
    lassign [dcmp_strip_means] main_late main_early strip_late strip_early
    set error [expr {max(abs($strip_late - $main_late), abs($strip_early - $main_early))}]
    puts [format "clock strip: from %s, strip at %.1f / %.1f ps against %.1f / %.1f" \
      $net $strip_late $strip_early $main_late $main_early]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect [$block findNet $best]
  estimate_parasitics -placement
  puts [format "clock strip: root driven from %s, strip mean %.1f ps from the main mean" $best $best_error]
}
