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

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the constraints without it.
file mkdir $view_dir
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
set channel [open $view_dir/views_$corner.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $channel $line
  }
}
close $channel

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
