# Incremental ECO on the top's routed database (findings C-1 and C-3).
#
# The lane's ECO (eco.tcl) removes every signal wire and routes all nets
# again. This one changes only what repair changes, in two rounds:
#
#  1. A child session extracts the routed wires with OpenRCX and writes
#     eco_before.spef. extract_parasitics drops the router's patches from
#     the database that it reads (lane-route-3), so the extraction runs in a
#     session of its own and this one keeps the routed database intact.
#  2. First round, on that SPEF at both corners: "slew" repairs slew and
#     capacitance to a margin, and with "hold" then hold by buffers, to a
#     margin that allows for the routing that follows; "repair" repairs
#     slew and capacitance, then setup by sizing, pin swaps and
#     threshold-voltage swaps only, and hold with a margin.
#     Setup repair adds no buffer, because a new net has no parasitics in
#     this session and its delay would read as zero (a clone from
#     top-route-10's ECO read 246 ps at sign-off).
#  3. Every cell that repair did not change is locked while the new and
#     resized cells are legalised, each with a free site on either side.
#  4. The wires go of every net on a changed or new cell, of every net whose
#     pins changed, and of the signal nets of cells near a changed cell (a
#     micron in the repair round, a tenth in the slew round). The
#     incremental global route gives those nets guides. A child session then
#     routes them with every
#     other net held (eco_route.tcl), and another puts the new wires into
#     the patched database (eco_splice.tcl), again for the nets of any
#     violation left. A router in this session would route the held nets
#     again too.
#  5. Fill ahead of that route, then a second extraction of the routed result.
#  6. Second round, on the new SPEF: setup by threshold-voltage swaps only.
#     The variants of a cell differ only in their implant layer, so no wire
#     changes, and the figures after it are on extracted wires throughout.
#
# Input 5_3_fillcell.odb, output 5_route.odb and its SDC; figures before,
# between and after the rounds go to reports/.../eco.rpt.

# Setup margin (ps) for the difference between OpenRCX and sign-off's
# extraction; hold margin (ps) so that later changes keep the fast corner.
set eco_setup_margin 10
set eco_hold_margin 5
# Hold margin (ps) of the slew round's hold repair, ahead of routing: the
# routing of the touched nets with every other net held cost 7.0 ps of hold
# in top-route-22 (-16.3 to -23.3 ps at FF), and the swap round after it
# mends only misses within its own margin by threshold-voltage swaps. The
# tree's repair leaves endpoints at its own margin of 15 ps, so a margin as
# large would buffer over a thousand of them, each a net for the ECO's
# route pass: at the global route's estimate of top-route-24, 1,321
# endpoints lie under 15 ps at FF and 323 under 10.
set eco_hold_route_margin 10
# as many router iterations as the flow's detailed route
set eco_route_iterations $::env(DETAILED_ROUTE_END_ITERATION)

source [file join [file dirname [info script]] eco_common.tcl]
# The top's global-routing settings (the lanes' M7, the clamps kept from
# repair); a level without lanes, where the script is tried, keeps its own.
if {[[ord::get_db] findMaster dcmp_lane] ne "NULL"} {
  source [file join [file dirname [info script]] top_global_route.tcl]
} else {
  source [file join [file dirname [info script]] route_layers.tcl]
}

set eco_report [open $::env(REPORTS_DIR)/eco.rpt w]
set eco_extract_script [file join [file dirname [info script]] eco_extract.tcl]

# Extraction in a child session: DCMP_ECO_ODB in, DCMP_ECO_SPEF out
proc eco_extract {odb spef} {
  set ::env(DCMP_ECO_ODB) $odb
  set ::env(DCMP_ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $::eco_extract_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "top ECO: extraction wrote no $spef"
  }
}

set before_spef $::env(RESULTS_DIR)/eco_before.spef
eco_extract $::env(RESULTS_DIR)/5_3_fillcell.odb $before_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}
eco_figures before

# Rounds in order: a first round that changes cells and routes the nets it
# touched, and the swap round. The first round is "repair" (slew and
# capacitance, setup by sizing and swaps, hold with buffers) or "slew" (slew
# and capacitance, to the slew margin below, and with "hold" hold by buffers).
set eco_rounds [expr {[info exists ::env(DCMP_ECO_ROUNDS)] ? $::env(DCMP_ECO_ROUNDS) : "swap"}]
if {$eco_rounds ni {swap {repair swap} {slew swap} {slew hold swap}}} {
  error "top ECO: DCMP_ECO_ROUNDS is $eco_rounds, not swap, {repair swap}, {slew swap} or {slew hold swap}"
}
set eco_first_round [expr {"repair" in $eco_rounds || "slew" in $eco_rounds}]
# Slew and capacitance margin (%) of the slew round: OpenRCX and sign-off's
# extraction differ by a few percent on long nets.
set eco_slew_margin 10
# Signal nets of cells within this distance (um) of a changed cell are routed
# again with the touched nets. The repair round keeps 1 um (below); the slew
# round changes cells on long nets only, each legalised with a free site on
# either side, and takes the cells that abut a changed cell's free sites.
set eco_neighbour_reach [expr {"slew" in $eco_rounds ? 0.1 : 1.0}]

proc eco_child {script} {
  return [exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] $script] 2>@ stderr]
}

set block [ord::get_db_block]
proc eco_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Route passes of the first round: the touched nets, then the nets of the
# violations left
set eco_route_passes 3

# One route pass in child sessions: the nets (names) routed in odb with every
# other net held, and their wires put into a copy of it, out_odb. Returns the
# router's violation report.
proc eco_route_pass {pass odb nets out_odb} {
  set nets_file $::env(RESULTS_DIR)/eco_nets_$pass.txt
  set handle [open $nets_file w]
  puts $handle [join $nets "\n"]
  close $handle
  set drc_report $::env(REPORTS_DIR)/5_eco_drc_$pass.rpt
  set ::env(DCMP_ECO_ODB) $odb
  set ::env(DCMP_ECO_NETS) $nets_file
  set ::env(DCMP_ECO_WIRES) $::env(RESULTS_DIR)/eco_wires_$pass.txt
  set ::env(DCMP_ECO_DRC_OUT) $drc_report
  set ::env(DCMP_ECO_ROUTE_ITERATIONS) $::eco_route_iterations
  set ::env(DCMP_ECO_OUT) $out_odb
  file delete $drc_report
  set route_log [eco_child eco_route.tcl]
  puts $route_log
  set splice_log [eco_child eco_splice.tcl]
  puts $splice_log
  foreach line [regexp -all -inline -line {^ECO (?:route|splice): .*$} "$route_log\n$splice_log"] {
    puts $::eco_report "pass $pass: $line"
  }
  if {![regexp -line {^ECO splice: } $splice_log]} {
    error "top ECO: the routed nets of pass $pass were not put in"
  }
  if {![file exists $drc_report]} {
    error "top ECO: the router of pass $pass wrote no $drc_report"
  }
  return $drc_report
}

# The violations in a router's report
proc eco_violation_count {drc_report} {
  set handle [open $drc_report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The signal and clock nets named in a router's violation report
proc eco_violation_nets {drc_report} {
  set block [ord::get_db_block]
  set handle [open $drc_report]
  set names [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # Split on white space, not as a Tcl list, which would drop the
    # backslashes of escaped names (src_valid\[3\] of a top port's net)
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "top ECO: net $name of $drc_report not found"
      }
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set names [$net getName] 1
      }
    }
  }
  close $handle
  return [dict keys $names]
}

set routed_odb $::env(RESULTS_DIR)/5_4_eco_routed.odb
set routed_spef $::env(RESULTS_DIR)/eco_routed.spef
if {$eco_first_round} {
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [eco_state $inst]
  }
  # The pins of each signal net: repair also swaps the inputs of unchanged
  # cells (252 in top-route-7's first ECO), and such a net keeps wires that end
  # on a pin which is no longer its own.
  proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  array set net_pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set net_pins_before([$net getName]) [eco_net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  if {"slew" in $eco_rounds} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    if {"hold" in $eco_rounds} {
      repair_timing -hold -hold_margin $eco_hold_route_margin
    }
  } else {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,swap,vt_swap" \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  eco_figures repaired

  # Legalise only what changed: the rest is locked meanwhile
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [eco_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  # A new or resized cell abutting a flip-flop took the access of the flop's
  # scan-enable pin in top-route-7 (DRT-1231 twice, the second time on a pin
  # whose own net had no wire left). Each changed cell keeps one site free on
  # either side while it is legalised.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a changed cell go (eco_clear_nets); the
  # incremental global route then gives those nets guides.
  set touched [dict create]
  set rewired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![info exists net_pins_before($name)] || $net_pins_before($name) ne [eco_net_pins $net])} {
      dict set touched $name $net
      incr rewired
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A changed cell can take the access points of its neighbours' pins, and the
  # router then stops with DRT-1231 on a net that was not touched (top-route-7,
  # first try, on a scan-enable pin next to a hold buffer). The signal nets of
  # cells within $eco_neighbour_reach um of a changed cell go too; clock nets
  # keep their wires.
  set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {$y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
        continue
      }
      foreach other [dict get $rows $y] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  set cleared [eco_clear_nets [dict values $touched]]

  # No pin_access here: it writes the database back without any signal wire
  # (98,799 nets unwired on top-route-14's database), which is why the
  # router then routed the whole block. The child session's router finds the
  # access points of the touched nets' pins itself.
  global_route -end_incremental

  set line "changed or new instances [llength $changed], nets touched [dict size $touched] ($rewired with other pins, $neighbours more beside changed cells), wires removed $cleared"
  puts $line
  puts $eco_report $line
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The touched nets are routed in a child session with every other net held
  # (eco_route.tcl), and their wires then go into this database
  # (eco_splice.tcl). A router in this session would route the whole block
  # again from its guides, as a full detailed route does. Where the router
  # leaves violations, the signal nets that it names in them are routed
  # again the same way, up to $eco_route_passes passes in all: in a trial on
  # lane-route-9's routed lane, the first pass left one short between two
  # nets after its six iterations.
  set patched_odb $::env(RESULTS_DIR)/5_4_eco_patched.odb
  orfs_write_db $patched_odb
  set nets {}
  foreach net [dict values $touched] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  set pass_odb $patched_odb
  for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
    set pass_out $::env(RESULTS_DIR)/5_4_eco_routed_$pass.odb
    set drc_report [eco_route_pass $pass $pass_odb $nets $pass_out]
    set pass_odb $pass_out
    set nets [eco_violation_nets $drc_report]
    set line "ECO route pass $pass: [eco_violation_count $drc_report] violations left, [llength $nets] signal nets in them"
    puts $line
    puts $eco_report $line
    if {[llength $nets] == 0} {
      break
    }
  }
  file copy -force $pass_odb $routed_odb

  # Second round on the routed result, in a child session (eco_swap.tcl)
  eco_extract $routed_odb $routed_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
  eco_figures routed
} else {
  set routed_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
  set routed_spef $before_spef
  puts $eco_report "repair round not run"
}

set ::env(DCMP_ECO_ODB) $routed_odb
set ::env(DCMP_ECO_SPEF) $routed_spef
set ::env(DCMP_ECO_SWAPS) $::env(RESULTS_DIR)/eco_swaps.txt
set ::env(DCMP_ECO_OUT) $::env(RESULTS_DIR)/5_route.odb
set ::env(DCMP_ECO_SETUP_MARGIN) $eco_setup_margin
set ::env(DCMP_ECO_HOLD_MARGIN) $eco_hold_margin
set swap_log [eco_child eco_swap.tcl]
puts $swap_log
if {![regexp -line {^swapped .*$} $swap_log line]} {
  error "top ECO: the swap round reported no figures"
}
puts $eco_report $line
set apply_log [eco_child eco_apply_swaps.tcl]
puts $apply_log
if {![regexp -line {^ECO swaps: .*$} $apply_log line]} {
  error "top ECO: the swaps were not applied"
}
puts $eco_report $line

orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

close $eco_report
