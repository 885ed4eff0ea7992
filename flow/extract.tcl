# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database
# ---------------------------------------------------------------------------

# Extraction drops the router's patches from the database that it reads, so it runs in a session of
# its own and the caller keeps its routing intact
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
