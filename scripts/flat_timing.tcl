# One mode and one corner of the flat timing run, in sta. scripts/flat_timing.sh
# sets the environment and reads the results.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set out $::env(FLAT_OUT)

sta::set_thread_count 4

# kit views of the threshold voltages in use, and the memories
foreach vt $::env(FLAT_VTS) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# netlists, the partitions as modules of the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design eider_xbar

foreach {instance module} {u_ingress0 ingress u_ingress1 ingress u_ingress2 ingress u_ingress3 ingress u_crossbar crossbar} {
  set cell [get_cells $instance]
  set leaves [llength [get_cells $instance/*]]
  puts "partition $instance [get_property $cell ref_name] hierarchical [get_property $cell is_hierarchical] cells $leaves"
}

# parasitics, stitched across the partition pins
read_spef $::env(FLAT_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

# An input port that drives nothing has no wire to extract, so only drivers
# with a load count as unannotated.
set unannotated 0
set open 0
set partial -1
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
      set others 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
      set others 1
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= $others} {
      incr open
    } else {
      incr unannotated
    }
  }
}
puts "unannotated drivers with a load $unannotated, without one $open"
puts "partially unannotated drivers $partial"

# constraints of the mode, as sign-off reads them
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)

# The partitions' own constraints derate the typical-only memory views by 10%.
# The top's constraints have no such cells, so the same derates are set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# setup at the slow corner, hold at both
set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}
foreach side $sides {
  report_worst_slack -$side -digits 3
  report_tns -$side -digits 3
  report_checks -path_delay $side -group_path_count 10 -digits 3 -fields {slew cap fanout} \
    > $out/$::env(SIGNOFF_MODE)_${corner}_$side.rpt
}
# the hundred worst setup endpoints, for grouping by cause (scripts/path_groups.py)
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] path_list.tcl]
  write_path_list $out/$::env(SIGNOFF_MODE)_SS_paths.tsv 100
}
puts "flat timing done"
