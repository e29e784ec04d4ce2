set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set level_dir $::env(LEVEL_DIR)
set corner $::env(CORNER)

set_thread_count 4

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
read_spef $level_dir/7_final.spef

# The constraints measure the clock tree for their port budgets, so they are
# read as sign-off reads them, with the tree built and the wires extracted.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)

# The derates need on-chip-variation analysis, which write_sdc leaves out, so
# it heads the file.
write_sdc -no_timestamp -digits 6 $::env(OUT).raw
set channel [open $::env(OUT) w]
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
set raw [open $::env(OUT).raw]
puts -nonewline $channel [read $raw]
close $raw
close $channel
file delete $::env(OUT).raw

# In shift mode test_mode holds every clock gate's enable at 1, and OpenSTA
# then passes no rising edge through the gate (signoff help closing, asap7),
# so the gated registers drop out of the mean clock arrival here, and the
# port budgets count from another register than in sign-off, whose shift
# runs keep the functional mode's register at each corner (C5's crossbar at
# SS: u_input6.data_q[18] in sign-off, u_output0...entries_q[11] here, and
# hold 41.9 ps against sign-off's 29.0). The shift file therefore takes the
# reference register of each clock from the functional file of its corner
# and grade, which make handoff-sdc writes first.
proc reference_pins {path} {
  set pins [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock pin]} {
      if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
        error "$path: clock $clock has two reference pins"
      }
      dict set pins $clock $pin
    }
  }
  close $channel
  return $pins
}

if {$::env(MODE) eq "shift"} {
  set func_file [string map {_shift_ _func_} $::env(OUT)]
  if {$func_file eq $::env(OUT) || ![file exists $func_file]} {
    error "no functional SDC $func_file for the shift mode's reference registers"
  }
  set func_pins [reference_pins $func_file]
  set channel [open $::env(OUT)]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set replaced 0
  set out {}
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock pin]} {
      if {![dict exists $func_pins $clock]} {
        error "$func_file has no reference register of clock $clock"
      }
      set func_pin [dict get $func_pins $clock]
      if {$func_pin ne $pin} {
        set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$func_pin\}\]"] $line]
        incr replaced
      }
    }
    lappend out $line
  }
  set channel [open $::env(OUT) w]
  puts $channel [join $out \n]
  close $channel
  puts "shift reference registers taken from [file tail $func_file]: $replaced constraints changed"
}
