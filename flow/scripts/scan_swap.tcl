# Scan flop swap
#
# Every rising-edge flop without a reset becomes its SDFH twin, with SE on
# scan_en and SI left open for stitching after global placement. SDFH has only
# QN, so a flop with Q gets an inverter to keep its output's sense. Flops with
# an asynchronous reset (the reset synchronisers) have no scan twin and stay,
# and so do both stages of every synchroniser, so that no chain passes
# through one.

set block [ord::get_db_block]
set db [ord::get_db]
set async_inputs {pwr_off_req}

source [file join [file dirname [info script]] clock_root.tcl]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Register domains
set domain [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set domain [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}

# Synchroniser stages: a register whose D comes from a register of another
# clock or from an asynchronous input, and the register after it. The path
# to D may pass buffers, inverters and the two-input AND, NOR, NAND or OR
# gate that synthesis makes of a synchronous reset, so every source through
# those is listed.
proc d_sources {inst} {
  set sources {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[is_register $driver]} {
        lappend sources [list register [$driver getName]]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$driver findITerm A] getNet]
      } elseif {[regexp {^(AND|NOR|NAND|OR)2x} $master]} {
        lappend nets [[$driver findITerm A] getNet] [[$driver findITerm B] getNet]
      }
    }
  }
  return $sources
}

set first_stages {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  foreach source [d_sources $inst] {
    lassign $source kind name
    if {($kind eq "port" && $name in $async_inputs)
        || ($kind eq "register" && [dict get $domain $name] ne [dict get $domain [$inst getName]])} {
      lappend first_stages [$inst getName]
      break
    }
  }
}
set sync_stages $first_stages
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  foreach source [d_sources $inst] {
    lassign $source kind name
    if {$kind eq "register" && $name in $first_stages} {
      lappend sync_stages [$inst getName]
      break
    }
  }
}

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> has_qn drive vt]} {
    continue
  }
  if {[$inst getName] in $sync_stages} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]

  # SDFH has more pins than the flop it replaces, so swapMaster refuses it:
  # make the twin under the same name and move the connections over.
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm [expr {$has_qn eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $data_net
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${name}_out"]
  }
  if {$has_qn eq "N"} {
    [$inst findITerm QN] connect $out_net
  } else {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] "${name}_qinv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $out_net
    incr inverted
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan swap: $swapped flops to SDFH ($inverted with an inverter), [llength $sync_stages] synchroniser stages kept"
