set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set level_dir $::env(LEVEL_DIR)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)

set_thread_count 4

# one corner only
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty [file dirname $level_dir]/$partition/abstract/${partition}_$corner.lib
}

read_db $level_dir/7_final.odb

# views are written from the constraints without set_driving_cell (flow/sdc_copy.tcl)
source [file join [file dirname [info script]] sdc_copy.tcl]
file mkdir $view_dir
copy_constraints_without_driving_cell $::env(SDC_FILE) $view_dir/views_$corner.sdc

read_spef $level_dir/7_final.spef
set mode flow
set ::clock_tree_built 1
read_sdc $view_dir/views_$corner.sdc

# The chip adds its own source latency, so the view leaves it out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY)_$corner -cell_name $design \
  $view_dir/${design}_$corner.lib

# the outline is the same at every corner, so it is written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
