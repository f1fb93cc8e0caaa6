# Top, after the tree: the north strip's tree is tapped from the main tree
# (top_clock_strip.tcl), far registers move to a nearer leaf, the port
# registers' clocks are set (top_port_clocks.tcl), then post_cts.tcl as at
# both levels
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] top_clock_strip.tcl]
set ::clock_tree_built 1
read_sdc $::env(DCMP_FLOW_SDC)
estimate_parasitics -placement
dcmp_strip_tap

# A register hung on a leaf buffer far away is moved to the nearest leaf net
# of its own tree. In top-route-15 the tree builder put u_cmd/in_count[2], at
# x 7.6 um, on a leaf buffer at x 148 um: 224.9 ps of clock slew at TT and 91.3
# ps of port-register skew at SS, against 60 and 53.3.
proc dcmp_reattach_far_sinks {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set sources {}
  set drivers {}
  set sinks {}
  foreach clk [dcmp_flop_clock_pins] {
    set net [$clk getNet]
    set name [$net getName]
    if {![dict exists $sources $name]} {
      set source [dcmp_clock_source $net]
      if {$source eq {} || [lindex $source 1] % 2 != 0} {
        dict set sources $name {}
        continue
      }
      dict set sources $name [lindex $source 0]
      lassign [[dcmp_driver $net] getLocation] x y
      dict lappend drivers [lindex $source 0] [list $x $y $net]
    }
    if {[dict get $sources $name] ne {}} {
      lappend sinks $clk
    }
  }
  set moved 0
  foreach clk $sinks {
    set net [$clk getNet]
    set source [dict get $sources [$net getName]]
    lassign [$clk getAvgXY] ok sx sy
    lassign [[dcmp_driver $net] getLocation] dx dy
    if {abs($dx - $sx) + abs($dy - $sy) <= $limit} {
      continue
    }
    lassign [dcmp_nearest [dict get $drivers $source] $sx $sy] best best_distance
    if {$best eq "" || $best eq $net || $best_distance > $limit} {
      puts [format "far sinks: %s stays on %s, %.1f um from its driver" [[$clk getInst] getName] \
        [$net getName] [expr {(abs($dx - $sx) + abs($dy - $sy)) / double($dbu)}]]
      continue
    }
    $clk disconnect
    $clk connect $best
    incr moved
    puts [format "far sinks: %s from %s (%.1f um) to %s (%.1f um)" [[$clk getInst] getName] [$net getName] \
      [expr {(abs($dx - $sx) + abs($dy - $sy)) / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  puts "far sinks: $moved registers moved to a nearer leaf"
}

dcmp_reattach_far_sinks 60

# The port registers' clocks (top_port_clocks.tcl): the late ones on a tap
# of their own, the W port's a buffer later, and the AXI handshake inputs'
# nets held from hold repair
source [file join [file dirname [info script]] top_port_clocks.tcl]
estimate_parasitics -placement
set port_registers [dcmp_port_registers]
dcmp_port_spread "after the tree" $port_registers 53.3
dcmp_port_tap 40 20 16 300 6
dcmp_ready_skew {axiw_wready} BUFx4_ASAP7_75t_L
estimate_parasitics -placement
dcmp_port_spread "after their taps" $port_registers 53.3
dcmp_hold_trunks {axir_arready axiw_wready axiw_awready axiw_bvalid}

source [file join [file dirname [info script]] post_cts.tcl]

# The tree's timing repair ends its hold repair after its passes with
# endpoints under the margin (RSZ-0064: +9.5 ps against 15 in top-route-22
# after 10,230 passes, and -41.4 ps at the command port's scan inputs in
# top-route-24's trial with the port tap, whose moved registers now launch
# 85 ps earlier): hold repair goes on from there with more passes.
repair_timing_helper -hold -max_passes 40000
detailed_placement
estimate_parasitics -placement
dcmp_port_spread "after repair" $port_registers 53.3
