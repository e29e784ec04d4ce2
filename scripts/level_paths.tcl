# The worst setup endpoints of one routed level at the slow corner, in sta,
# under the constraints named by PATHS_SDC (a grade file or the level's own):
# LEVEL, PATHS_SDC and PATHS_OUT come from the environment; the partitions'
# Liberty views are read for the top. Writes PATHS_OUT (scripts/path_list.tcl).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level $::env(LEVEL)
set build $::env(PATHS_BUILD)
sta::set_thread_count 4
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level in {eider_xbar eider_xbar_eco}} {
  foreach partition {ingress crossbar} {
    read_liberty $build/$partition/abstract/${partition}_SS.lib
  }
}
read_verilog $build/$level/7_final.v
link_design [expr {$level eq "eider_xbar_eco" ? "eider_xbar" : $level}]
read_spef $build/$level/7_final.spef
set mode func
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
if {$level in {eider_xbar eider_xbar_eco}} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}
source [file join [file dirname [info script]] path_list.tcl]
report_worst_slack -max -digits 1
report_tns -max -digits 1
write_path_list $::env(PATHS_OUT) 100
