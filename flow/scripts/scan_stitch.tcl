# Scan stitching by placement
#
# Scan flops are split by clock, then each clock's flops into as many chains
# as it has scan ports, in vertical slices from west to east. A chain runs
# through its slice in 10 um bands, alternating direction from band to band.
# SDFH has only QN, so every stage inverts; the chain file lists the flops in
# shift order from scan_in.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

source [file join [file dirname [info script]] clock_root.tcl]

# Remove the tie-off (and any port buffer after it) that fed a scan output
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    } else {
      error "scan stitch: a scan output was driven by [$driver getName] ($master)"
    }
  }
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_root [$inst findITerm CLK]] [list [$inst getName] $x $y]
  }
}

# Chains per clock from SCAN_CHAINS (clock:bit ...)
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bit
  dict lappend chains $clock $bit
}
dict for {clock bits} $flops {
  if {![dict exists $chains $clock]} {
    error "scan stitch: [llength $bits] scan flops on clock '$clock', which has no chain"
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock position instance"
dict for {clock bits} $chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop on clock $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set size [expr {int(ceil([llength $members] / double([llength $bits])))}]
  set slice 0
  foreach bit $bits {
    set part [lrange $members [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    incr slice

    # Serpentine order through the slice
    set keyed {}
    foreach member $part {
      lassign $member name x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $name]
    }
    set order {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $member 2]
    }

    # scan_in to the first SI, each QN to the next SI
    set source [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$bit"]
      [$block findBTerm "scan_in\[$bit\]"] connect $source
    }
    set position 0
    foreach name $order {
      set inst [$block findInst $name]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "${name}_scan_qn"]
        [$inst findITerm QN] connect $source
      }
      puts $chain_file "$bit scan_in\[$bit\] scan_out\[$bit\] $clock $position $name"
      incr position
    }

    # Last QN to scan_out through a buffer, in place of the RTL's tie-off
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_unloaded $old_net
    }
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    $port connect $port_net
    # The buffer stands at the port, inside the core, so that the long wire
    # from the chain's end is an inner net, which repair buffers. Placed at
    # the last flop, it drove 700 um to the port unrepaired.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_${bit}_buffer"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - $dbu, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $dbu, [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan chain $bit on $clock: [llength $order] flops"
  }
}
close $chain_file
