source flow/scripts/kit.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that saves no database.
set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
