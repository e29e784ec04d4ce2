# The patched RTL's netlist keeps the arbiters as modules of their own, and
# the change is checked against it flat, as OpenROAD links it.
set level_dir $::env(LEVEL_DIR)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach partition $::env(PARTITIONS) {
  read_lef [file dirname $level_dir]/$partition/abstract/$partition.lef
}
set lib_dir $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $level_dir/1_synth.v
link_design $::env(DESIGN)
write_verilog $level_dir/1_synth_flat.v
