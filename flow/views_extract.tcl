source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
read_db $::env(QFE_VIEWS_DB)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(QFE_VIEWS_DIR)/qfe.spef
