# Top, before global placement: the density limits over the spine between
# lanes 1 and 5 and the south channels beside lane 5 (spine_blockage.tcl)
source [file join [file dirname [info script]] spine_blockage.tcl]
dcmp_spine_blockage
