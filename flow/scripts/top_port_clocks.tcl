# Port registers' clocks after the tree (top_post_cts.tcl), ahead of timing
# repair: a tap of their own for the late port registers, later clocks for
# the W port's registers, and the AXI handshake inputs' nets held from hold
# repair.
#
# Sign-off holds the registers on port paths of each clock within 5% of the
# period (53.3 ps) of their mean clock arrival, at every corner, and counts
# each port's budget from the mean clock arrival at the registers.
#
# - Late port registers. The main tree reaches the west strip last: the
#   command port's registers there arrived 81 to 90 ps after the port
#   registers' mean at SS (top-cts-23), a clean build of commit 46edbdf
#   signed off at 100.74 ps, and each command input then took about a dozen
#   hold buffers in series. dcmp_port_tap moves every port register more
#   than 40 ps after the mean onto leaf buffers of its own under a hub at
#   their middle, and feeds the hub by a chain of buffers, one every 60 um,
#   from the main tree's net that brings them nearest the mean. The chain's
#   first buffer stands at the tap's driver, so the main tree's net takes
#   one buffer input and keeps its own timing; fed from the far end of a
#   long wire, the same tap made a register of the main tree 145 ps late
#   (top-route-24, trials).
# - W port. The write data's input budget leaves 342 ps from axiw_wready to
#   the W port's registers, and every such path was the flow's worst after
#   the tree; their hold from that input is at least 61 ps at FF. The
#   registers that axiw_wready reaches get their clock through one more
#   buffer on each leaf net (dcmp_ready_skew), about 35 ps at SS, which
#   keeps them within the port registers' window.
# - Handshake inputs. Hold repair put its buffers on the input net of
#   axir_arready, ahead of the AR port's load gate, for the short branch
#   into the skid register: two buffers, 80 ps of the AR path at SS.
#   dcmp_hold_trunks holds the nets of the AXI handshake inputs (the port's
#   net and its input buffer's output) from repair, so that hold repair
#   delays the short branches past them.

# Port registers of clk: the registers that a functional input port reaches
# or that reach a functional output port through logic alone (scan and test
# ports aside, as sign-off's functional modes hold them), traced in the
# netlist, whose clock comes from the clk port through buffers
proc dcmp_is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# The registers that the given nets reach through logic alone, forward (the
# first register on each path, on its D pin only where data_only is set) or
# backward (the last register on each path into them)
proc dcmp_reached_registers {nets direction data_only} {
  set found [dict create]
  set seen [dict create]
  set todo $nets
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[dcmp_is_flop $inst]} {
        if {!$data_only || [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        }
      } elseif {[[$inst getMaster] isCore]} {
        foreach next [$inst getITerms] {
          if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend todo [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

proc dcmp_port_registers {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* $name] || $name in {test_mode clk cfg_clk}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $net
    }
  }
  set found [dict merge [dcmp_reached_registers $inputs forward 0] [dcmp_reached_registers $outputs backward 0]]
  set registers {}
  foreach inst [dict values $found] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set source [dcmp_clock_source [$clk getNet]]
    if {$source ne {} && [lindex $source 0] eq "clk" && [lindex $source 1] % 2 == 0} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "port clocks: no port register of clk found"
  }
  return $registers
}

# Latest and earliest clock arrival at a register's clock pin
proc dcmp_clk_arrivals {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Mean latest and earliest arrival over a list of registers
proc dcmp_port_means {registers} {
  set late 0.0
  set early 0.0
  foreach inst $registers {
    lassign [dcmp_clk_arrivals $inst] l e
    set late [expr {$late + $l}]
    set early [expr {$early + $e}]
  }
  return [list [expr {$late / [llength $registers]}] [expr {$early / [llength $registers]}]]
}

# The port registers' spread, as a line of the log: their number, mean
# arrival, farthest arrival from it (late at the slow corner, early at the
# fast one) and how many lie beyond the limit
proc dcmp_port_spread {label registers limit_ps} {
  lassign [dcmp_port_means $registers] mean_late mean_early
  set worst_late 0.0
  set worst_early 0.0
  set worst ""
  set over 0
  foreach inst $registers {
    lassign [dcmp_clk_arrivals $inst] l e
    set dl [expr {abs($l - $mean_late)}]
    set de [expr {abs($e - $mean_early)}]
    if {$dl > $worst_late} {
      set worst_late $dl
      set worst [$inst getName]
    }
    set worst_early [expr {max($worst_early, $de)}]
    if {max($dl, $de) > $limit_ps} {
      incr over
    }
  }
  puts [format "port clocks %s: %d registers of clk, mean %.1f / %.1f ps, farthest %.1f / %.1f ps (late / early, %s), %d beyond %.1f ps" \
    $label [llength $registers] $mean_late $mean_early $worst_late $worst_early $worst $over $limit_ps]
}

# The mean place of a list of instances
proc dcmp_centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# A clock buffer named name, its input on net_in, its output on a new clock
# net name_net, placed at (x, y) for the legaliser
proc dcmp_new_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The registers' clock pins onto a new buffer at their middle, fed from
# net_in
proc dcmp_buffer_group {name master net_in registers} {
  set buffer [dcmp_new_buffer $name $master $net_in {*}[dcmp_centroid $registers]]
  set out [[$buffer findITerm Y] getNet]
  foreach inst $registers {
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $out
  }
}

# A chain of buffers from (x0, y0) towards (x1, y1), along x and then y, one
# every step_um, the first driven by net. Returns the buffers and the last
# one's output net.
proc dcmp_chain {prefix master net x0 y0 x1 y1 step_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {abs($x1 - $x0)}]
  set length [expr {$dx + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($step_um * $dbu))))}]
  set insts {}
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$i * double($length) / $count}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [dcmp_new_buffer ${prefix}_$i $master $net $x $y]
    lappend insts $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  return [list $insts $net]
}

# Remove a chain's buffers and their output nets
proc dcmp_destroy_chain {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[$iterm isOutputSignal]} {
          lappend nets $net
        }
        $iterm disconnect
      }
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Registers grouped by place: each group takes the registers not yet grouped
# within reach_um of its first one (lowest first), up to size registers
proc dcmp_port_groups {registers reach_um size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set todo [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $registers]
  set groups {}
  while {[llength $todo]} {
    lassign [[lindex $todo 0] getLocation] fx fy
    set group {}
    set rest {}
    foreach inst $todo {
      lassign [$inst getLocation] x y
      if {[llength $group] < $size && abs($x - $fx) + abs($y - $fy) <= $reach} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    lappend groups $group
    set todo $rest
  }
  return $groups
}

# The late port registers' tap. Registers more than threshold_ps after the
# port registers' mean (at either corner) go in groups within reach_um, size
# at most, under leaf buffers fed by a hub at their middle. Candidate taps
# are the main tree's buffer-driven nets of clk within tap_reach_um of the
# hub. Each try feeds the hub by a chain from the candidate whose predicted
# arrival lies nearest the mean; the prediction is the candidate's own
# arrival plus a stage and a wire delay per um, fitted to the tries so far.
# Of `tries` tries the one whose registers' mean lies nearest the port
# registers' mean at both corners is kept. Returns the registers moved.
proc dcmp_port_tap {threshold_ps reach_um size tap_reach_um tries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [dcmp_port_registers]
  lassign [dcmp_port_means $registers] mean_late mean_early
  set late {}
  foreach inst $registers {
    lassign [dcmp_clk_arrivals $inst] l e
    if {$l - $mean_late > $threshold_ps || $e - $mean_early > $threshold_ps} {
      lappend late $inst
    }
  }
  if {[llength $late] == 0} {
    puts "port clocks: no port register of clk more than $threshold_ps ps after the mean"
    return 0
  }
  # The main tree's nets, before any new one exists
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set source [dcmp_clock_source [$out getNet]]
    if {$source eq {} || [lindex $source 0] ne "clk" || [lindex $source 1] % 2 != 0} {
      continue
    }
    lappend candidates [list $inst [$out getNet]]
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign [dcmp_centroid $late] gx gy
  set hub [odb::dbInst_create $block $master clkbuf_port_hub]
  set hub_net [odb::dbNet_create $block clknet_port_hub]
  $hub_net setSigType CLOCK
  [$hub findITerm Y] connect $hub_net
  $hub setLocation $gx $gy
  $hub setPlacementStatus PLACED
  set groups [dcmp_port_groups $late $reach_um $size]
  set index 0
  foreach group $groups {
    dcmp_buffer_group clkbuf_port_leaf_$index $master $hub_net $group
    incr index
  }
  puts [format "port clocks: %d port registers more than %.1f ps after the mean, in %d groups about (%.1f, %.1f)" \
    [llength $late] $threshold_ps [llength $groups] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]

  set pool {}
  foreach candidate $candidates {
    lassign $candidate inst net
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
    if {$distance > $tap_reach_um} {
      continue
    }
    set y_pin [sta::find_pin "[$inst getName]/Y"]
    lappend pool [list $inst $net $distance [get_property $y_pin arrival_max_rise] \
      [get_property $y_pin arrival_min_rise] $x $y]
  }
  if {[llength $pool] == 0} {
    error "port clocks: no net of the main tree within $tap_reach_um um of the late port registers"
  }
  # First guesses of the stage (ps) and the wire (ps per um), late and early
  set stage_late 140.0
  set stage_early 80.0
  set wire_late 0.35
  set wire_early 0.2
  set fits {}
  set best {}
  set best_error 1e30
  set chain {}
  for {set try 0} {$try < $tries && [llength $pool]} {incr try} {
    set ranked {}
    set index 0
    foreach entry $pool {
      lassign $entry inst net distance late_y early_y
      set error [expr {max(abs($late_y + $stage_late + $wire_late * $distance - $mean_late), \
        abs($early_y + $stage_early + $wire_early * $distance - $mean_early))}]
      lappend ranked [list $error $index]
      incr index
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] expected index
    lassign [lindex $pool $index] inst net distance late_y early_y x y
    set pool [lreplace $pool $index $index]
    if {[[$hub findITerm A] getNet] ne "NULL"} {
      [$hub findITerm A] disconnect
    }
    dcmp_destroy_chain $chain
    lassign [dcmp_chain clkbuf_port_chain $master $net $x $y $gx $gy 60] chain last
    [$hub findITerm A] connect $last
    estimate_parasitics -placement
    lassign [dcmp_port_means $registers] all_late all_early
    lassign [dcmp_port_means $late] group_late group_early
    set error [expr {max(abs($group_late - $all_late), abs($group_early - $all_early))}]
    puts [format "port clocks: tapped from %s (%.0f um, %d buffers, %.1f ps expected), moved registers at %.1f / %.1f ps against the mean %.1f / %.1f" \
      [$net getName] $distance [llength $chain] $expected $group_late $group_early $all_late $all_early]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $x $y]
    }
    # Fit stage and wire to the tries: a least-squares line over distance
    lappend fits [list $distance [expr {$group_late - $late_y}] [expr {$group_early - $early_y}]]
    set n [llength $fits]
    if {$n >= 2} {
      set sd 0.0
      set sdd 0.0
      foreach kind {late early} {
        set sum($kind) 0.0
        set cross($kind) 0.0
      }
      foreach fit $fits {
        lassign $fit fd fl fe
        set sd [expr {$sd + $fd}]
        set sdd [expr {$sdd + $fd * $fd}]
        set sum(late) [expr {$sum(late) + $fl}]
        set sum(early) [expr {$sum(early) + $fe}]
        set cross(late) [expr {$cross(late) + $fd * $fl}]
        set cross(early) [expr {$cross(early) + $fd * $fe}]
      }
      set denominator [expr {$n * $sdd - $sd * $sd}]
      if {abs($denominator) > 1e-6} {
        set wire_late [expr {($n * $cross(late) - $sd * $sum(late)) / $denominator}]
        set stage_late [expr {($sum(late) - $wire_late * $sd) / $n}]
        set wire_early [expr {($n * $cross(early) - $sd * $sum(early)) / $denominator}]
        set stage_early [expr {($sum(early) - $wire_early * $sd) / $n}]
      }
    } else {
      set stage_late [expr {$group_late - $late_y - $wire_late * $distance}]
      set stage_early [expr {$group_early - $early_y - $wire_early * $distance}]
    }
  }
  [$hub findITerm A] disconnect
  dcmp_destroy_chain $chain
  lassign $best net x y
  lassign [dcmp_chain clkbuf_port_chain $master $net $x $y $gx $gy 60] chain last
  [$hub findITerm A] connect $last
  estimate_parasitics -placement
  puts [format "port clocks: hub fed from %s through %d buffers, moved registers' mean %.1f ps from the port registers' mean" \
    [$net getName] [llength $chain] $best_error]
  return [llength $late]
}

# The net of a top port
proc dcmp_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port clocks: no port $port with a net"
  }
  return [$bterm getNet]
}

# The registers that the given input ports reach (on their D pins) get their
# clock through one more buffer of the given cell on each leaf net, placed
# at their middle
proc dcmp_ready_skew {ports cell} {
  set block [ord::get_db_block]
  set nets [lmap port $ports {dcmp_port_net $port}]
  set registers [dict values [dcmp_reached_registers $nets forward 1]]
  if {[llength $registers] == 0} {
    error "port clocks: [join $ports {, }] reach no register"
  }
  set groups [dict create]
  foreach inst $registers {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set master [[ord::get_db] findMaster $cell]
  set index 0
  dict for {leaf members} $groups {
    dcmp_buffer_group clkbuf_ready_$index $master [$block findNet $leaf] $members
    incr index
  }
  puts "port clocks: [llength $registers] registers behind [join $ports {, }] on $index leaf nets, each behind a $cell"
}

# The nets of the given input ports, and their input buffers' outputs, are
# held from repair
proc dcmp_hold_trunks {ports} {
  set block [ord::get_db_block]
  set held {}
  foreach port $ports {
    set net [dcmp_port_net $port]
    $net setDoNotTouch 1
    lappend held [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        $out setDoNotTouch 1
        lappend held [$out getName]
      }
    }
  }
  puts "port clocks: nets held from repair: [join $held {, }]"
}
