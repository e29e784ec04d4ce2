set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level_dir $::env(LEVEL_DIR)
set corner $::env(CORNER)

sta::set_thread_count 4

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

# the partitions as sign-off times the top, by their views
foreach partition $::env(PARTITIONS) {
  read_liberty [file dirname $level_dir]/$partition/abstract/${partition}_$corner.lib
}

puts "design begin"
read_verilog $level_dir/7_final.v
link_design $::env(DESIGN)
read_spef $level_dir/7_final.spef

# Sign-off also times recovery, removal and clock gating checks, which are
# settings of the timer and not constraints.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "constraints begin"
read_sdc $::env(SDC)
puts "constraints end"

# clock gates held open
# OpenSTA passes only the falling edge through a clock gate whose ENA or SE
# is held at 1, because the gate's Liberty arcs for that state are fall only,
# and so leaves the registers behind it untimed. Each such pin is made
# don't-care here, which keeps the gate open on both edges, as the
# constraints mean it and as sign-off times it.
puts "open gates begin"
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hier -filter "ref_name =~ ICG*"] \
               -filter "name == SE || name == ENA"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held]} {
  set_logic_dc $held
}
sta::worst_slack_cmd max
puts "open gates end: [llength $held] pins"

# check_setup lists endpoints bounded only by set_max_delay as unconstrained,
# and the clock pins of spare flops, which are tied, as unclocked. Those are
# accepted, with the open gates' own enable pins, each by its reason, and
# every other finding fails.
set held_names {}
foreach pin $held {
  dict set held_names [get_full_name $pin] 1
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set kind ""
foreach line [split $findings \n] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:are|is) [0-9]+ (.*?)\.$} $line -> kind]} {
    puts "setup check: $line"
  } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set reason ""
    if {$object eq ""} {
      puts "unparsed: $line"
      continue
    } elseif {[regexp {^unconstrained endpoints?$} $kind]} {
      if {[llength [find_timing_paths -path_delay max -to $object]]} {
        set reason "bounded by a path delay"
      } elseif {[dict exists $held_names $name]} {
        set reason "enable of an open clock gate"
      }
    } elseif {[regexp {^unclocked register/latch pins?$} $kind]} {
      if {[sta::pin_sim_logic_value $object] in {0 1}} {
        set reason "tied to [sta::pin_sim_logic_value $object]"
      }
    } elseif {[regexp {^input ports? missing set_input_delay$} $kind]} {
      if {[llength [find_timing_paths -path_delay max -from $object]]} {
        set reason "bounded by a path delay"
      }
    }
    if {$reason eq ""} {
      puts "rejected: $kind: $name"
    } else {
      puts "accepted: $kind: $name, $reason"
    }
  } else {
    puts "unparsed: $line"
  }
}

foreach side {max min} {
  puts [format "worst slack %s %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  report_checks -path_delay $side -digits 3 -format full_clock_expanded > $::env(REPORT)_$side.rpt
}
puts "sdc check done"
