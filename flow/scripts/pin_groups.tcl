# Signal ports in pin groups, shared by the lane's and the top's floorplan
#
# A group is a list of name patterns. Each port goes to the first group
# that matches it, and within a group the ports are ordered by bus name
# and bit. Supply ports are left out.

proc bit_order {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return "$name 00000"
}

# Signal ports matching the groups, in group order
proc ports_in_groups {groups} {
  set ordered {}
  foreach group $groups {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $ordered} {
        continue
      }
      foreach pattern $group {
        if {[string match $pattern $name]} {
          lappend names [list [bit_order $name] $name]
          break
        }
      }
    }
    foreach entry [lsort -index 0 $names] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}
