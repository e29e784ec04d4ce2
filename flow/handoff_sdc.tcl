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
