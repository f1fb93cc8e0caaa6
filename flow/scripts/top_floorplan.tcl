# Top floorplan: scan flops, then pins

source [file join [file dirname [info script]] scan_swap.tcl]

# Pins
#
# Both AXI masters sit on the north edge, read master west of the centre
# and write master east of it, with the data buses meeting at the middle
# where the lines come up from the spine. Every other port is on the west
# edge, with the register port at the north end, the clock and the command
# and completion ports around the spine, and scan at the south end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

source [file join [file dirname [info script]] pin_groups.tcl]

# Spread pins evenly from one point to another on the given tracks, away
# from the grid. The pin's wire leaves it along its own track, so:
#  - on M5 no pin stands in line with a strap pair (top_pdn.tcl: centres at
#    0.3 um from the core's west edge and every 2.7 um, so a pair spans
#    0.06 um west to 0.252 um east of its centre) or within 0.1 um of one.
#    In top-route-7, 73 of the 682 north pins stood there, and six shorted
#    to or crowded a strap end; at 0.048 um, eight still crowded a strap end
#    after 15 iterations in top-route-8.
#  - on M4 no pin stands within 0.078 um of a row boundary, where the rails'
#    via stacks up to the first M5 strap pair have their M4 pads (0.24 to
#    0.55 um from the west edge). 18 west pins shorted to or crowded those
#    pads after 15 iterations of detailed routing in top-route-8.
source [file join [file dirname [info script]] spread_tracks.tcl]
proc spread_pins {names layer pitch offset from to size horizontal} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  set step [expr {$last >= $first ? 1 : -1}]
  set tracks {}
  for {set track $first} {$track != $last + $step} {incr track $step} {
    set position [expr {$offset + $track * $pitch}]
    if {$layer eq "M5"} {
      # Distance east of the nearest strap pair's centre, from -0.6 to 2.1
      set phase [expr {fmod($position - $core_x - 0.3 + 0.6 + 27.0, 2.7) - 0.6}]
      set half [expr {[lindex $size 0] / 2.0}]
      if {$phase + $half > -0.06 - 0.1 && $phase - $half < 0.252 + 0.1} {
        continue
      }
    }
    if {$layer eq "M4"} {
      set rail [expr {fmod($position - $core_y + 100 * $row_height, $row_height)}]
      if {$rail < 0.078 || $row_height - $rail < 0.078} {
        continue
      }
    }
    lappend tracks $position
  }
  foreach name $names position [spread_tracks $tracks [llength $names] "top pins between $from and $to um"] {
    if {$horizontal} {
      set location [list 0 $position]
    } else {
      set location [list $position $die_height]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

set read_pins [ports_in_groups {axir_ar* axir_r*}]
set write_pins [ports_in_groups {{axiw_wready axiw_wvalid axiw_wlast} axiw_wdata* axiw_wstrb* axiw_aw* axiw_b*}]
set middle [expr {$die_width / 2}]
spread_pins [lreverse $read_pins] M5 0.048 0.012 [expr {$middle - 1}] [expr {$die_width / 4}] {0.024 0.192} 0
spread_pins $write_pins M5 0.048 0.012 [expr {$middle + 1}] [expr {3 * $die_width / 4}] {0.024 0.192} 0

# West edge, from north to south
set west_pins [ports_in_groups {reg_* {cfg_clk cfg_rst_n} cmd_* {clk rst_n} pwr_* cpl_* {scan_en test_mode} scan_in* scan_out*}]
spread_pins $west_pins M4 0.048 0.012 [expr {$die_height - 2}] 2 {0.192 0.024} 1

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "top pins: [$bterm getName] belongs to no pin group"
  }
}
puts "Top pins: [llength $read_pins] read and [llength $write_pins] write on the north edge, [llength $west_pins] on the west edge"

# Lane outputs
#
# A lane output is floating while VDDL is off, so the clamp must be the only
# gate that it reaches. These nets are kept from repair, which would
# otherwise buffer a long one ahead of its clamp (32 were at placement).
set boundary_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcmp_lane"} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $pin && ![string match AND2x2_* [[[$load getInst] getMaster] getName]]} {
        error "lane output [$inst getName]/[[$pin getMTerm] getName] reaches [[$load getInst] getName] ahead of a clamp"
      }
    }
    $net setDoNotTouch 1
    incr boundary_nets
  }
}
puts "top floorplan: $boundary_nets lane output nets kept from repair"
