# Top, before detailed placement: the density limits go, since the detailed
# placer would take them for full blockages (spine_blockage.tcl)
source [file join [file dirname [info script]] spine_blockage.tcl]
dcmp_spine_blockage_remove
