# Parasitics of the detailed route, for the repair after routing. Extraction
# drops the router's patches from the database in memory, so it runs in a
# session of its own that writes only the SPEF.
set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_route.spef
