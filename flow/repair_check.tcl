set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/6_route.odb
source flow/libraries.tcl
source flow/stage_report.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use [get_lib_cells "SDFH* HB*xp67_ASAP7_75t_*"]

# extracted parasitics of the routed database
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LEVEL_DIR)/$name.spef
  read_spef -corner slow $::env(LEVEL_DIR)/$name.spef
  read_spef -corner fast $::env(LEVEL_DIR)/$name.spef
}

proc misses {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

extract 6_1_repair_before
report_stage 6_1_repair_before "detailed route, extracted, before repair"
set before [misses]
puts "before repair: $before"

# The extraction rewrites the wires of this session, so the database is not
# written here: a clean routing is taken as it is, and a repair starts from the
# routed database again.
set clean [expr {[dict get $before slew] == 0 && [dict get $before capacitance] == 0
                 && [dict get $before setup] >= 0 && [dict get $before hold] >= 0}]
set report [open $level_dir/reports/6_1_repair_before.rpt a]
puts $report "before repair: $before"
puts $report [expr {$clean ? "nothing to repair" : "repair needed"}]
close $report
