# The wires that an ECO session routed (DCMP_ECO_WIRES), put into the database
# that it started from (DCMP_ECO_ODB); DCMP_ECO_OUT out

source [file join [file dirname [info script]] eco_hold.tcl]
read_db $::env(DCMP_ECO_ODB)
set count [eco_read_wires $::env(DCMP_ECO_WIRES)]

set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired} {
  error "ECO splice: $unwired nets with two or more pins and no wire"
}
puts "ECO splice: $count routed nets put in, every net with two or more pins wired"
write_db $::env(DCMP_ECO_OUT)
