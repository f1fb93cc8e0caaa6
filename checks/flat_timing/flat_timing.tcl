# Flat timing of dcmp and its lanes at one corner, every mode in turn

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set constraints_dir [file join $::env(DCMP_ROOT) constraints dcmp]
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 g_lane6.u_lane6 g_lane7.u_lane7}
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set start [clock seconds]

set results [open [file join $out_dir $corner.results] w]
set problem_count 0

proc note {text} {
  puts [format "flat %4d s: %s" [expr {[clock seconds] - $::start}] $text]
  flush stdout
}

proc problem {text} {
  global results problem_count
  puts $results "problem [string map {\n { }} $text]"
  flush $results
  note "problem: $text"
  incr problem_count
}

proc finish {} {
  global results problem_count
  puts $results "end $problem_count"
  close $results
  exit [expr {$problem_count ? 1 : 0}]
}

proc physical_only {ref} {
  foreach pattern $::physical_only {
    if {[string match $pattern $ref]} {
      return 1
    }
  }
  return 0
}

# Run a step with its messages captured. Every warning counts as a problem,
# because a name that does not resolve here is dropped silently by sta.
proc watch {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings {}
  foreach line [split $output \n] {
    if {[regexp {^Warning \d+: .* module (\S+) not found\. Creating black box} $line -> ref] && [physical_only $ref]} {
      continue
    }
    if {[string match Warning* $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    problem "$step: [llength $warnings] [expr {[llength $warnings] == 1 ? "warning" : "warnings"}], the first: [lindex $warnings 0]"
  }
  return -options $options $result
}

proc report_ten {file min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 10 -sort_by_slack {*}$args]
  set options {-fields {slew cap fanout}}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  if {[llength $ends]} {
    sta::report_path_ends [lrange $ends 0 9]
  } else {
    puts "No paths."
  }
  sta::redirect_file_end
}

# Drivers left without parasitics. A driver whose net has no load (an unused
# input port, for one) carries no timing, so it is listed but not counted.
proc check_annotation {mode} {
  global out_dir corner
  set file [file join $out_dir unannotated_${mode}_$corner.txt]
  report_parasitic_annotation -report_unannotated > $file
  set counted {}
  set unloaded {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend counted $name
    } else {
      lappend unloaded $name
    }
  }
  close $stream
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  note "$mode: [llength $counted] drivers with loads lack parasitics (limit $limit), [llength $unloaded] without loads"
  if {[llength $counted] > $limit} {
    set shown [lrange $counted 0 9]
    if {[llength $counted] > 10} {
      lappend shown ...
    }
    problem "$mode $corner: [llength $counted] drivers with loads lack parasitics, above the limit of $limit\
      ([join $shown {, }], all in [file tail $file])"
  }
  return [list [llength $counted] [llength $unloaded]]
}

# Endpoints that no clock or path exception reaches. The lanes_off mode holds
# the lane clocks off by case analysis, so an endpoint whose register clock
# pins are all constant is stopped on purpose and is not counted.
proc check_unconstrained {mode} {
  global out_dir corner
  set file [file join $out_dir unconstrained_${mode}_$corner.txt]
  set stream [open $file w]
  set counted 0
  set stopped 0
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      if {[clock_stopped $name]} {
        incr stopped
      } else {
        puts $stream $name
        incr counted
      }
    }
  }
  close $stream
  note "$mode: $counted unconstrained endpoints, $stopped more behind a stopped clock"
  if {$counted} {
    problem "$mode $corner: $counted endpoints are unconstrained (listed in [file tail $file])"
  }
  return [list $counted $stopped]
}

proc clock_stopped {endpoint} {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    return 0
  }
  set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {![llength $clock_pins]} {
    return 0
  }
  foreach clock_pin $clock_pins {
    if {[sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
      return 0
    }
  }
  return 1
}

proc time_mode {mode} {
  global out_dir corner lanes constraints_dir

  # clear_sta drops the previous mode's constraints and the parasitics, and
  # keeps the libraries and the linked netlist. The record of referenced
  # input delays kept by signoff's sdc.tcl belongs to those constraints and
  # is reset too.
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }

  # Parasitics
  note "$mode: reading parasitics"
  watch "$mode $corner parasitics" {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
    }
  }
  lassign [check_annotation $mode] unannotated unloaded

  # Constraints
  set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
  set sdc [file join $constraints_dir $mode.sdc]
  note "$mode: reading $sdc"
  watch "$mode $corner constraints" {
    read_sdc $sdc

    # The top's SDC derates every cell by 5%. The SRAMs inside the lanes
    # have typical views only and take 10%, as in the lane's own derate.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
  }
  foreach clock [all_clocks] {
    note [format "%s: clock %s, period %.1f ps, propagated %s" $mode [get_full_name $clock] \
      [get_property $clock period] [get_property $clock is_propagated]]
  }
  lassign [check_unconstrained $mode] unconstrained stopped

  # Figures
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_count [sta::endpoint_violation_count min]
  puts $::results "figures $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_count"
  flush $::results
  note [format "%s: setup %.1f ps, hold %.1f ps" $mode $setup_wns $hold_wns]
  if {$setup_wns > 1e6 || $hold_wns > 1e6} {
    problem "$mode $corner: no path is timed for setup or for hold"
  }
  if {$setup_wns < 0} {
    problem [format "%s %s: setup slack %.1f ps, failing endpoints %d" $mode $corner $setup_wns $setup_count]
  }
  if {$hold_wns < 0} {
    problem [format "%s %s: hold slack %.1f ps, failing endpoints %d" $mode $corner $hold_wns $hold_count]
  }

  # Worst paths, then those that pass a lane pin
  set report [file join $out_dir ${mode}_$corner.rpt]
  set stream [open $report w]
  puts $stream "Flat timing of dcmp, mode $mode, corner $corner (ps, fF)"
  puts $stream "The SRAM timing is from the typical-only fakeram Liberty at every corner."
  puts $stream [format "Setup WNS %.1f, TNS %.1f, failing endpoints %d" $setup_wns $setup_tns $setup_count]
  puts $stream [format "Hold WNS %.1f, failing endpoints %d" $hold_wns $hold_count]
  puts $stream "Drivers without parasitics: $unannotated with loads, $unloaded without"
  puts $stream "Unconstrained endpoints: $unconstrained, and $stopped behind a stopped clock"
  close $stream
  set lane_pins [get_pins -of_objects $lanes]
  foreach {title min_max through} [list \
      "Ten worst setup paths" max {} \
      "Ten worst hold paths" min {} \
      "Ten worst setup paths across a lane boundary" max [list -through $lane_pins] \
      "Ten worst hold paths across a lane boundary" min [list -through $lane_pins]] {
    set stream [open $report a]
    puts $stream "\n== $title\n"
    close $stream
    report_ten $report $min_max {*}$through
  }
  note "$mode: paths in [file tail $report]"
}

# Liberty of the corner and the SRAMs
note "reading Liberty"
foreach lib [concat $::env(FLAT_LIBERTY) $::env(FLAT_SRAM_LIBERTY)] {
  read_liberty $lib
}

# Both levels' netlists
note "linking"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![watch "linking" {link_design dcmp}]} {
  problem "dcmp does not link"
  finish
}

# Every instance must resolve to a Liberty cell or a module, except
# physical-only cells, which have neither Liberty nor signal pins.
set physical_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set ref [get_property $cell ref_name]
  if {[physical_only $ref] && ![llength [get_pins -quiet -of_objects $cell]]} {
    incr physical_count
  } else {
    problem "instance [get_full_name $cell] of $ref is unresolved"
  }
}
note "$physical_count physical-only instances have no Liberty and are left out"

# Lane instances
set lanes [get_cells -hierarchical -filter "ref_name == dcmp_lane" *]
set found {}
foreach lane $lanes {
  lappend found [get_full_name $lane]
}
foreach name $lane_names {
  if {$name ni $found} {
    problem "lane instance $name is missing from the top netlist"
  }
}
foreach name $found {
  if {$name ni $lane_names} {
    problem "lane instance $name is not one of the eight"
  }
}
note "lanes [lsort $found]"
if {$problem_count} {
  note "the netlist is incomplete and is not timed"
  finish
}

foreach mode $::env(FLAT_MODES) {
  if {[catch {time_mode $mode} message]} {
    problem "$mode $corner: sta stopped: $message"
  }
}
finish
