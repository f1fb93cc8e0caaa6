# Incremental ECO on the top's routed database (findings C-1 and C-3).
#
# The lane's ECO (eco.tcl) removes every signal wire and routes all nets
# again. This one changes only what repair changes, in two rounds:
#
#  1. A child session extracts the routed wires with OpenRCX and writes
#     eco_before.spef. extract_parasitics drops the router's patches from
#     the database that it reads (lane-route-3), so the extraction runs in a
#     session of its own and this one keeps the routed database intact.
#  2. First round, on that SPEF at both corners: slew and capacitance, setup
#     by sizing, pin swaps and threshold-voltage swaps only, and hold with a
#     margin. Setup repair adds no buffer, because a new net has no
#     parasitics in this session and its delay would read as zero (a clone
#     from top-route-10's ECO read 246 ps at sign-off).
#  3. Every cell that repair did not change is locked while the new and
#     resized cells are legalised, each with a free site on either side.
#  4. The wires go of every net on a changed or new cell, of every net whose
#     pins changed, and of the signal nets of cells within a micron of a
#     changed cell. Pin access runs again, the incremental global route
#     gives those nets guides, and the detailed router routes them. Should
#     the router stop on a pin without access point (DRT-1231), that net's
#     wires go too and it runs again. In a session of its own the router
#     does not keep the other nets' wires: it routes the whole block from
#     its guides (track assignment over 466,000 wires and 58,965 violations
#     in iteration 0 in top-route-10, as in a full route), so this step
#     costs a full detailed route.
#  5. Fill, then a second extraction of the routed result.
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
# as many router iterations as the flow's detailed route
set eco_route_iterations $::env(DETAILED_ROUTE_END_ITERATION)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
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

proc eco_figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set line [format "%-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $::eco_report $line
}

set before_spef $::env(RESULTS_DIR)/eco_before.spef
eco_extract $::env(RESULTS_DIR)/5_3_fillcell.odb $before_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}
eco_figures before

set eco_first_round [expr {![info exists ::env(DCMP_ECO_ROUNDS)] || $::env(DCMP_ECO_ROUNDS) ne "swap"}]
if {[info exists ::env(DCMP_ECO_ROUNDS)] && $::env(DCMP_ECO_ROUNDS) ni {both swap}} {
  error "top ECO: DCMP_ECO_ROUNDS is $::env(DCMP_ECO_ROUNDS), not both or swap"
}

set block [ord::get_db_block]
proc eco_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,swap,vt_swap" \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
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

  # The wires of every net on a changed cell go; the incremental global route
  # then gives those nets guides.
  proc eco_clear_nets {nets} {
    set cleared 0
    foreach net $nets {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    return $cleared
  }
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
  # cells within a micron of a changed cell go too; clock nets keep their
  # wires.
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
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

  # Pin access again before the incremental route ends, so that its guides
  # reach the access points of the legalised placement. Without it the router
  # stopped twice with DRT-1231 on a flop's scan-enable pin beside changed
  # cells, and a third time with the neighbours' wires removed too
  # (top-route-7); with it the same ECO routed past that pin.
  pin_access
  global_route -end_incremental

  set line "changed or new instances [llength $changed], nets touched [dict size $touched] ($rewired with other pins, $neighbours more beside changed cells), wires removed $cleared"
  puts $line
  puts $eco_report $line

  # The router names a pin without access point in its log only, so the log
  # is read after a stop, those nets lose their wires, and it runs again.
  # After two such stops every signal wire goes and the router routes the
  # whole block from the incremental route's guides, as the lane's ECO does:
  # a full detailed route in time, but the stage then ends with a database.
  set log_file [file join $::env(LOG_DIR) 5_4_eco.log]
  set attempt 0
  set full_route 0
  while {[llength $changed] > 0} {
    set status [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                         -droute_end_iter $eco_route_iterations -verbose 1} message]
    if {!$status} {
      break
    }
    incr attempt
    if {$full_route || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
      error "top ECO: detailed routing stopped: $message"
    }
    set count 0
    if {$attempt <= 2} {
      set handle [open $log_file]
      set text [read $handle]
      close $handle
      set nets {}
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      set count [eco_clear_nets $nets]
      set line "detailed routing stopped on pin access; wires of $count more nets removed"
    }
    if {$count == 0} {
      set count [eco_clear_nets [$block getNets]]
      set full_route 1
      set line "detailed routing stopped on pin access again; every signal wire removed ($count nets), full detailed route"
    }
    puts $line
    puts $eco_report $line
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Second round on the routed result, in a child session (eco_swap.tcl)
  orfs_write_db $routed_odb
  eco_extract $routed_odb $routed_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
  eco_figures routed
} else {
  set routed_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
  set routed_spef $before_spef
  puts $eco_report "first round not run (DCMP_ECO_ROUNDS swap)"
}

set ::env(DCMP_ECO_ODB) $routed_odb
set ::env(DCMP_ECO_SPEF) $routed_spef
set ::env(DCMP_ECO_SWAPS) $::env(RESULTS_DIR)/eco_swaps.txt
set ::env(DCMP_ECO_OUT) $::env(RESULTS_DIR)/5_route.odb
set ::env(DCMP_ECO_SETUP_MARGIN) $eco_setup_margin
proc eco_child {script} {
  return [exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] $script] 2>@ stderr]
}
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
