# The top's wire parasitics for the flow's estimates (LAYER_PARASITICS_FILE):
# the platform's layer values, with the signal layers' resistance and
# capacitance scaled up to what extraction gives on the routed top.
#
# Every estimate ahead of detailed routing (placement, the clock tree's
# repair, the global route's repair) reads these values, and top-route-20
# and top-route-21 both lost about 140 ps of setup between the global
# route's estimate and the extracted wires (+0.1 against -114.6 ps, -1.1
# against -141.5 ps), so the repair ahead of detailed routing stopped short.
# Read in scratch sessions on top-route-21 (slow corner, the flow's
# constraints), the global route of its netlist again against the ECO's
# OpenRCX extraction of its routed wires:
#
#  - The global route's wire length is no shorter than the routed one
#    (routed over global 0.97 to 0.99 for nets of 100 um and more), so the
#    routed nets take no detour that the estimate misses.
#  - The clock arrivals differ little: the adverse skew of the worst paths is
#    there in both (-71.3 against -62.6 ps, -96.0 against -89.8 ps).
#  - The data paths are slower on extracted wires, stage by stage on every
#    long wire: 991.9 against 1116.6 ps from u_axi_rd/staging[2] to
#    src_data[199], 910.7 against 1093.1 ps on the line arbiter's west beat.
#    On the 31 worst paths whose ends could be named, the estimate's slack
#    was 103.6 ps better on average.
#  - Extraction gives 0.19 to 0.21 fF/um on nets of 20 um and more, against
#    0.147 to 0.189 in the platform's values for M2 to M7.
#
# With resistance 1.10 and capacitance 1.15 times the platform's values (M2
# to M7 and the signal default), the same global route's estimate came
# within 35.8 ps of the extraction on those 31 paths on average (rms 50.6
# ps), against 103.6 ps: the write queue's bit 285 within 1 ps, the R
# queue's entries 16 to 34 ps short, the line arbiter's west beat still 63
# to 137 ps short (its nets cross the most crowded part of the spine). The
# clock's estimate takes M5's values in cts_pre.tcl and scales with it.

set ::dcmp_rc_scale_resistance 1.10
set ::dcmp_rc_scale_capacitance 1.15

proc dcmp_scaled_layer_rc {} {
  set platform [file join $::env(PLATFORM_DIR) setRC.tcl]
  set file [open $platform]
  set text [read $file]
  close $file
  set scaled 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
      set_layer_rc -layer $layer -resistance [expr {$res * $::dcmp_rc_scale_resistance}] \
        -capacitance [expr {$cap * $::dcmp_rc_scale_capacitance}]
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> res cap]} {
      set_wire_rc -signal -resistance [expr {$res * $::dcmp_rc_scale_resistance}] \
        -capacitance [expr {$cap * $::dcmp_rc_scale_capacitance}]
      incr scaled
    }
  }
  # M2 to M7 and the signal default: a platform file of another form fails
  if {$scaled != 7} {
    error "top layer rc: scaled $scaled of 7 values in $platform"
  }
  puts "top layer rc: M2 to M7 and signal wires scaled by $::dcmp_rc_scale_resistance (R) and $::dcmp_rc_scale_capacitance (C)"
}

source [file join $::env(PLATFORM_DIR) setRC.tcl]
dcmp_scaled_layer_rc
