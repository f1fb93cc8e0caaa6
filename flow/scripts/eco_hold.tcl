# Detailed routing of a few nets with every other net held in place
#
# The router keeps no wire of a net that it may route, and wire type FIXED
# or dont_touch do not change that. A net is held instead by making it
# special with its routed shapes as special boxes. The router's write-back
# then removes the regular wire of every special net, so the routed session
# only records the new wires, and a second session puts them into the
# database as it was before routing.

# Copy a net's routed wire into special boxes (segments, vias and patches).
# The path iterator skips RECT patches, so those take a second pass. Boxes
# are STRIPE because the router extends the ends of NONE boxes by half a width.
proc hold_wire_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  rename $path_itr ""
  rename $path ""
  rename $path_shape ""

  # Patch offsets are read from the raw wire (opcode 14 and three operands),
  # because the decoder's getRect has no Tcl binding. Layer and reference
  # point come from the decoder (opcodes 0-3 path, 4-5 point, 6-7 via, 8 rect).
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {$patches eq ""} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
      }
      8 {
        lassign [lindex $patches 0] left lower right upper
        set patches [lrange $patches 1 end]
        odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $lower}] \
          [expr {$x + $right}] [expr {$y + $upper}] STRIPE
      }
    }
  }
  rename $decoder ""
}

# A net's wire as a list of encoder steps, with layers, vias and rules by name
proc record_wire {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        set implicit 1
      }
      2 {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        set implicit 1
      }
      3 {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        set implicit 1
      }
      4 - 5 {
        # The decoder repeats the start point of a junction, which the encoder
        # adds by itself.
        if {[info exists implicit]} {
          unset implicit
        } elseif {$opcode == 4} {
          lappend steps [list point {*}[$decoder getPoint]]
        } else {
          lappend steps [list point {*}[$decoder getPoint_ext]]
        }
      }
      6 {
        lappend steps [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      11 {
        set rule [$decoder getRule]
        lset steps end end+1 [[$rule getNonDefaultRule] getName]
      }
      default {
        error "record_wire: opcode $opcode in [$net getName] not handled"
      }
    }
  }
  rename $decoder ""
  return $steps
}

proc find_layer_rule {rule_name layer} {
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
  }
  return [$rule getLayerRule $layer]
}

proc replay_wire {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set rest [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {
        lassign $rest layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [find_layer_rule $rule_name $layer]
        }
      }
      junction {
        lassign $rest junction type rule_name
        if {$rule_name eq ""} {
          $encoder newPath $junction $type
        } else {
          error "replay_wire: junction with rule in [$net getName]"
        }
      }
      short {
        lassign $rest junction layer_name type
        $encoder newPathShort $junction [$tech findLayer $layer_name] $type
      }
      virtual {
        lassign $rest junction layer_name type
        $encoder newPathVirtualWire $junction [$tech findLayer $layer_name] $type
      }
      point {
        $encoder addPoint {*}$rest
      }
      via {
        $encoder addVia [$block findVia $rest]
      }
      tech_via {
        $encoder addTechVia [$tech findVia $rest]
      }
      rect {
        $encoder addRect {*}$rest
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# Holds every signal and clock net outside the given ones. Stored access
# points are cleared first: with them in the database, the router's
# write-back crashed (SIGSEGV in dbITerm::setAccessPoint).
proc eco_hold_others {touched_nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net $touched_nets {
    dict set touched [$net getName] 1
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    # held nets keep no guides, so the router reads those of the touched nets
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      hold_wire_as_special $net
    }
    $net setSpecial
    incr held
  }
  return $held
}

proc eco_write_wires {nets file_name} {
  set handle [open $file_name w]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "ECO route: [$net getName] has no wire after routing"
    }
    puts $handle [list [$net getName] [record_wire $net]]
  }
  close $handle
}

proc eco_read_wires {file_name} {
  set block [ord::get_db_block]
  set handle [open $file_name]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: net $name of $file_name not found"
    }
    replay_wire $net $steps
    incr count
  }
  close $handle
  return $count
}
