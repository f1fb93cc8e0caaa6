# Shared end of the view scripts at both levels: the Liberty of one corner,
# and at the slow corner the abstract, for a level named $name, written to
# the folder $out. Each corner is written in a session of its own.

proc write_level_views {name out} {
  set corner [lindex $::env(CORNERS) 0]
  file mkdir $out
  write_timing_model -library_name ${name}_$corner [file join $out ${name}_$corner.lib]
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]
  }
}
