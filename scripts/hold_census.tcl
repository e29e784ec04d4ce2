# Hold cells of one level at FF in the functional mode, each with the worst
# hold path through it, grouped by the class of that path. Reads the level's
# final netlist and parasitics, and the partitions' FF views at the top.
# scripts/hold_census.sh sets the environment and prints the table.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level $::env(CENSUS_LEVEL)
set dir $::env(CENSUS_DIR)
set out $::env(CENSUS_OUT)

sta::set_thread_count 4

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_211120.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(CENSUS_VIEWS) {
  read_liberty $view
}
read_verilog $dir/7_final.v
link_design $::env(CENSUS_DESIGN)
read_spef $dir/7_final.spef

set ::clock_tree_built 1
set mode func
read_sdc $::env(CENSUS_SDC)

# the partitions' own constraints derate the typical-only memory views
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

proc pin_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref]} {
    return macro
  }
  if {$ref in {ingress crossbar}} {
    return partition
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return register
}

set report [open $out w]
puts $report [join {cell master area class startpoint endpoint slack launch_clock capture_clock data_delay hold_cell_delay} \t]
set count 0
puts "census starts"
foreach inst [get_cells -quiet -hierarchical *hold*] {
  set name [get_full_name $inst]
  if {![regexp {(^|/)(hold|route_hold_|eco_hold_)[0-9]+$} $name]} {
    continue
  }
  incr count
  set master [get_property $inst ref_name]
  set area [get_property [get_property $inst liberty_cell] area]
  set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
  set path [lindex [find_timing_paths -path_delay min -through $input -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [join [list $name $master $area unconstrained - - - - - - -] \t]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set held 0.0
  set previous $launch
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output"
        && [regexp {(^|/)(hold|route_hold_|eco_hold_)[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
      set held [expr {$held + $time - $previous}]
    }
    set previous $time
  }
  # a timing query frees the path, so it is read in full first
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  if {$end_kind eq "scan"} {
    set class scan
  } elseif {$start_kind eq "port"} {
    set class port_input
  } elseif {$end_kind eq "port"} {
    set class port_output
  } elseif {$end_kind eq "macro"} {
    set class macro_input
  } elseif {$end_kind eq "partition"} {
    set class partition_input
  } elseif {$start_kind eq "partition"} {
    set class partition_output
  } else {
    set class register
  }
  # clock arrivals at the launching and capturing registers' clock pins
  if {$start_kind ne "port"} {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] 0]
    if {$clock_pin ne ""} {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }
  set capture -
  if {$end_kind ne "port"} {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"] 0]
    if {$clock_pin ne ""} {
      set capture [get_property $clock_pin arrival_max_rise]
    }
  }
  puts $report [join [list $name $master $area $class [get_full_name $start] [get_full_name $end] \
    [format %.1f $slack] [format %.1f $launch] \
    [expr {$capture eq "-" ? "-" : [format %.1f $capture]}] \
    [format %.1f [expr {$arrival - $launch}]] [format %.1f $held]] \t]
}
close $report
puts "hold cells $count"
puts "hold census done"
