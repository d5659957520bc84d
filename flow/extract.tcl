# ------------------------------------------------------------------
# extract.tcl    Parasitics of a routed database in a session of its own
# ------------------------------------------------------------------

# Extraction rewrites the routed wires in memory, so a session that goes
# on to route again takes its SPEF from here. ODB and SPEF are needed.
source [file join [file dirname [info script]] config.tcl]

read_db $::env(ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
