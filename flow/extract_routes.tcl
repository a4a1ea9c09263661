# Extract a routed database with the platform's rules, nominal, for the timing round
# The round calls this in a session of its own, since extract_parasitics rewrites the wires of the database that it
# reads and drops the router's minimum-area patches.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
