# Extraction of a routed database for the top's ECO (top_eco.tcl), in a
# session of its own: extract_parasitics drops the router's patches from the
# database that it reads, so the ECO's own session never runs it.
# DCMP_ECO_ODB in, DCMP_ECO_SPEF out.

read_db $::env(DCMP_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DCMP_ECO_SPEF)
