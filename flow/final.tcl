set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/6_route.odb
source flow/libraries.tcl
source flow/stage_report.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# fill
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires over their rows. Each gap takes the Vt of its neighbors, so
# every Vt in use has its fillers.
set fillers {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $level_dir/7_final.odb
write_def $level_dir/7_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/7_final.v

# extraction
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/7_final.spef
read_spef -corner slow $level_dir/7_final.spef
read_spef -corner fast $level_dir/7_final.spef

report_stage 7_final "routed, filled and extracted"

# layout picture
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set die [[ord::get_db_block] getDieArea]
set pixels [expr {[$die dx] > 2 * [$die dy] ? 960 : 480}]
save_image -width $pixels -area [list 0 0 [ord::dbu_to_microns [$die xMax]] \
  [ord::dbu_to_microns [$die yMax]]] $level_dir/reports/7_final.png
