set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

# Extraction changes the database (the router's patches are lost in a DEF
# written after it), so the stages that read extracted wires take them from
# this session's SPEF and never write a database that was extracted.
read_db $level_dir/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_route.spef
