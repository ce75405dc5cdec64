source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set build $::env(QFE_BUILD)
read_db $build/$::env(QFE_FROM).odb

# EXTRACTION
# The routed database is never written after this, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(QFE_FROM).spef
