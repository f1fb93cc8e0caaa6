# Top, before the tree: what cts_pre.tcl does at both levels, then the north
# strip's registers onto a tree of their own (top_clock_strip.tcl)
source [file join [file dirname [info script]] cts_pre.tcl]
source [file join [file dirname [info script]] top_clock_strip.tcl]
dcmp_strip_split
