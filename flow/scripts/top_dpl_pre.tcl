# Top, before detailed placement: the spine's density limit goes, since the
# detailed placer would take it for a full blockage (spine_blockage.tcl)
source [file join [file dirname [info script]] spine_blockage.tcl]
dcmp_spine_blockage_remove
