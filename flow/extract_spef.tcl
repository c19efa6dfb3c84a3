# Parasitics of a routed database, extracted in a session of their own
read_db $::env(TRE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
write_spef $::env(TRE_EXTRACT_SPEF)
