# SRAM clock pins on the register tree.
#
# cts_pre.tcl lists each SRAM with the net that clocked it before the tree
# (::dcmp_sram_clocks). Each SRAM gets a leaf buffer of its own at its clock
# pin, driven from the net that drives the leaf buffer of the nearest
# register clocked from that same net, so that the SRAM's clock arrives with
# the registers' around it. Hung on a leaf net directly, an SRAM 54 um from
# its nearest register was clocked 60 ps after them.

# The net that a clock net descends from through buffers, with the number of
# inversions on the way, or {} if a cell other than a buffer or an inverter
# (a clock gate) lies between.
proc dcmp_clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } else {
      return [list [$net getName] $inversions]
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return {}
    }
    set net $input
  }
  error "clock source trace longer than 1000 stages from [$net getName]"
}

proc dcmp_attach_srams {} {
  if {![info exists ::dcmp_sram_clocks]} {
    error "post_cts: the SRAM list of cts_pre.tcl is missing"
  }
  if {$::dcmp_sram_clocks eq {}} {
    return
  }
  set block [ord::get_db_block]
  # Leaf nets of each source: nets that clock a flop, by their source
  set leaves {}
  foreach clk [dcmp_flop_clock_pins] {
    set net [$clk getNet]
    set source [dcmp_clock_source $net]
    if {$source eq {} || [lindex $source 1] % 2 != 0} {
      continue
    }
    lassign [$clk getAvgXY] ok x y
    dict lappend leaves [lindex $source 0] [list $x $y $net]
  }
  foreach entry $::dcmp_sram_clocks {
    lassign $entry name source
    set inst [$block findInst $name]
    if {![dict exists $leaves $source]} {
      error "post_cts: no register is clocked from $source for $name"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok sx sy
    lassign [dcmp_nearest [dict get $leaves $source] $sx $sy] best best_distance
    set leaf_buffer [dcmp_driver $best]
    set parent [[$leaf_buffer findITerm A] getNet]

    set master [[ord::get_db] findMaster $::env(DCMP_SRAM_CLOCK_BUFFER)]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($sx)}] [expr {int($sy)}]
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s clocked by %s from %s, %.1f um from its nearest register" \
      $name [$buffer getName] [$parent getName] [expr {$best_distance / 1000.0}]]
  }
}

# The clock pins of every flip-flop that has a clock net
proc dcmp_flop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL" && [$clk getNet] ne "NULL"} {
      lappend pins $clk
    }
  }
  return $pins
}

# Of a list of {x y net}, the net nearest to a point and its distance
proc dcmp_nearest {places px py} {
  set best ""
  set best_distance 1e30
  foreach place $places {
    lassign $place x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return [list $best $best_distance]
}

# The instance that drives a net
proc dcmp_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "clock net [$net getName] has no driving cell"
}
