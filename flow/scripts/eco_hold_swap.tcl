# Hold by threshold-voltage swaps, for the swap round of the top's ECO
# (eco_swap.tcl). A swap changes only a cell's implant layer, so no wire
# changes, where a hold buffer needs a site and new wires among routed nets.
#
# eco_hold_swaps hold_margin setup_margin: for each endpoint whose hold slack
# is under hold_margin (ps, worst over the session's corners), the cells on
# its worst hold path, from its end back to its start and leaving out the
# launching register, the clamps and any cell without a slower variant, move
# one step slower (SL to L, L to R). A swap stays only where it raises that
# endpoint's hold slack and leaves the worst setup path through the cell at
# least setup_margin (ps); otherwise the cell goes back. Each endpoint is
# worked on until it meets hold_margin or no cell on its path can change.
# Returns the number of swaps kept.

proc eco_slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> family vt]} {
    return ""
  }
  set next [expr {$vt eq "SL" ? "L" : "R"}]
  return "$family$next"
}

proc eco_path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_hold_swaps {hold_margin setup_margin} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  # The endpoints as the paths give them: a register's pin or an output
  # port, which get_pins does not find by name
  set endpoints {}
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    dict set endpoints [get_full_name $end_pin] $end_pin
  }
  set kept 0
  set tried 0
  foreach endpoint [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $endpoint]
    while {1} {
      set hold [eco_path_slack -to $pin -path_delay min]
      if {$hold >= $hold_margin} {
        break
      }
      set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
      set cells {}
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $point_pin]
        if {[llength $cell] == 0} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
          continue
        }
        if {[eco_slower_master [[$inst getMaster] getName]] eq ""} {
          continue
        }
        set cells [linsert $cells 0 $cell]
      }
      set improved 0
      foreach cell $cells {
        set old [get_property $cell ref_name]
        set new [eco_slower_master $old]
        if {$new eq ""} {
          continue
        }
        incr tried
        replace_cell $cell $new
        set after [eco_path_slack -to $pin -path_delay min]
        set setup [eco_path_slack -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max]
        if {$after > $hold && $setup >= $setup_margin} {
          incr kept
          set improved 1
          break
        }
        replace_cell $cell $old
      }
      if {!$improved} {
        puts "ECO hold swaps: $endpoint left at [format %.1f $hold] ps"
        break
      }
    }
  }
  puts "ECO hold swaps: [llength [lsort -unique $endpoints]] endpoints under $hold_margin ps, $tried swaps tried, $kept kept"
  return $kept
}
