# Lane boundary queries, used by the modes that hold lane controls.

# Step back from a pin through single-input cells (clock buffers) to the
# first cell with more inputs, and return its output pin.
proc driver_through_buffers {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set pin $inputs
  }
}

# Enable pins of the clock gates that feed the lanes' clock pins
proc lane_clock_gate_enables {} {
  set enables {}
  foreach lane [get_cells -hierarchical -filter "ref_name == dcmp_lane"] {
    set clock_pin [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
    set gate [get_cells -of_objects [driver_through_buffers $clock_pin]]
    if {![string match ICG* [get_property $gate ref_name]]} {
      error "clock pin of [get_full_name $lane] is not driven by a clock gate"
    }
    lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
  return $enables
}

# Enable pins of the AND clamps on every lane output; buffers between a lane
# pin and its clamp are followed.
proc lane_clamp_enables {} {
  set enables {}
  foreach lane [get_cells -hierarchical -filter "ref_name == dcmp_lane"] {
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
      set sources [list $pin]
      while {[llength $sources]} {
        set sources [lassign $sources source]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set inputs [get_pins -of_objects $cell -filter "direction == input"]
          if {[string match AND2* [get_property $cell ref_name]]} {
            foreach input $inputs {
              if {[get_full_name $input] ne [get_full_name $load]} {
                lappend enables $input
              }
            }
          } elseif {[llength $inputs] == 1} {
            lappend sources [get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
    }
  }
  return $enables
}
