# The ten worst setup and hold paths and the clock latency and skew of one
# mode and corner, flat over the final netlists of the top and its
# partitions, in sta. scripts/handoff_timing.sh sets the environment and
# reads the results.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(PATHS_OUT)
set session ${mode}_$corner

sta::set_thread_count 4

# kit views of every threshold voltage, and the memories
foreach vt {R L SL} {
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
foreach netlist $::env(PATHS_NETLISTS) {
  read_verilog $netlist
}
link_design eider_xbar
foreach {instance module} {u_ingress0 ingress u_ingress1 ingress u_ingress2 ingress u_ingress3 ingress u_crossbar crossbar} {
  set cell [get_cells $instance]
  puts "partition $instance [get_property $cell ref_name] hierarchical [get_property $cell is_hierarchical] cells [llength [get_cells $instance/*]]"
}

# parasitics, stitched across the partition pins
# An input port that drives nothing has no wire to extract, so only drivers
# with a load count as unannotated.
read_spef $::env(PATHS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial -1
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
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
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
      incr unannotated
    }
  }
}
puts "unannotated drivers with a load $unannotated"
puts "partially unannotated drivers $partial"

# constraints of the mode and grade, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# The memory views are typical only, so their delays are derated by 10% as
# the partitions' own constraints do.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc write_paths {side title} {
  global out session
  set worst [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts "worst slack $side $worst"
  puts "tns $side $tns"
  puts "violators $side $violators"

  # The path ends are freed by the next search, so they are listed first.
  set rows {}
  set rank 0
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9] {
    incr rank
    lappend rows [format "%-4d %9s  %-60s %s" $rank [ps [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "paths $side $rank"

  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2
  set text [sta::redirect_string_end]

  # keep the first ten paths of the report, which runs over every path group
  set blocks [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 10]
  set file [open $out/${session}_$title.rpt w]
  puts $file "$title, $::env(REVISION), mode $::env(SIGNOFF_MODE), corner $::env(CORNER), ps"
  puts $file "worst slack $worst, tns $tns, violating endpoints $violators"
  puts $file ""
  puts $file [format "%-4s %9s  %-60s %s" rank slack startpoint endpoint]
  puts $file [join $rows \n]
  puts $file ""
  set first [lindex $blocks 0 0]
  set last [expr {[llength $blocks] > 10 ? [lindex $blocks 10 0] - 1 : "end"}]
  if {$first ne ""} {
    puts $file [string trimright [string range $text $first $last]]
  }
  close $file
}

write_paths max setup
write_paths min hold

# clock insertion delay and skew, every register of every level
set file [open $out/${session}_clocks.rpt w]
puts $file "clocks, $::env(REVISION), mode $::env(SIGNOFF_MODE), corner $::env(CORNER), ps"
puts $file ""
sta::redirect_string_begin
report_clock_latency -digits 2
report_clock_skew -setup -digits 2
report_clock_skew -hold -digits 2
puts $file [sta::redirect_string_end]
close $file
puts "worst paths done"
