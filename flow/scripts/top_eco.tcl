# ECO stage of the top, with the top's global routing settings
source [file join [file dirname [info script]] top_global_route.tcl]
source [file join [file dirname [info script]] eco.tcl]
