# ==============================================================================
# extract.tcl  Parasitics of the routed database from the kit's rules
# ==============================================================================

set_thread_count $::env(OWN_THREADS)
read_db $::env(OWN_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OWN_SPEF)
