set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set lib_dir $platform/lib/NLDM
set design $::env(DESIGN)
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)

set_thread_count 4

read_db $level_dir/$source.odb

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

# views are written from the constraints without set_driving_cell (flow/sdc_copy.tcl)
source [file join [file dirname [info script]] sdc_copy.tcl]
file mkdir $level_dir/abstract
copy_constraints_without_driving_cell $::env(SDC_FILE) $level_dir/abstract/views_$corner.sdc

set mode flow
set ::clock_tree_built [expr {[scan $source %d] >= 5}]
read_sdc $level_dir/abstract/views_$corner.sdc
source $platform/setRC.tcl

if {[file exists $level_dir/$source.spef]} {
  read_spef $level_dir/$source.spef
} else {
  estimate_parasitics -placement
}

# The top adds its own source latency, so the view leaves it out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $level_dir/abstract/${design}_$corner.lib

# the outline is the same at every corner, so it is written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$design.lef
}
