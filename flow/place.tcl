set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count 4

read_db $level_dir/3_pdn.odb

# slow and fast corners
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt $::env(SYNTH_VT) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach macro $::env(SYNTH_MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $::env(PARTITIONS) {
    read_liberty -corner $corner [file dirname $level_dir]/$partition/abstract/${partition}_$tag.lib
  }
}

# The flow reading leaves test_mode and scan_en free, so that repair also
# covers the nets that sign-off holds constant.
set mode flow
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
# scan flops are sized as the flops they replaced were
unset_dont_use [get_lib_cells SDFH*]

# Synthesis leaves one tie cell of each kind for the whole netlist.
set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(SYNTH_VT) 0]]
foreach {tie pin} [list TIELOx1_ASAP7_75t_$primary L TIEHIx1_ASAP7_75t_$primary H] {
  set lib [get_name [get_property [lindex [get_lib_cells $tie] 0] library]]
  repair_tie_fanout -separation 0.5 $lib/$tie/$pin
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {[info exists ::env(PLACE_SPARES)] && $::env(PLACE_SPARES) ne ""} {
  source $::env(PLACE_SPARES)
}
if {$::env(SCAN_CHAINS) ne ""} {
  source flow/scan_stitch.tcl
}
write_db $level_dir/4_1_global.odb

estimate_parasitics -placement
repair_design

# The fence holds the allocator together in global placement only. The
# legalizer packs a region's cells from its edge rather than moving each to
# the nearest free site, which cost the placed top 61% of its wire length, so
# the fence is removed here and every cell is legalized where it stands.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "fence [$group getName]: [llength [$group getInsts]] cells placed inside, removed before legalization"
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/4_place.odb

# reports at the slow corner
estimate_parasitics -placement
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set slow [sta::find_scene slow]

sta::redirect_file_begin $level_dir/reports/4_place.rpt
sta::report_line "$::env(DESIGN) placed, slow corner with placement parasitics"
sta::report_line [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
sta::report_line [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
sta::report_line [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $area / [[$block getCoreArea] area]}]]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

sta::redirect_file_begin $level_dir/reports/4_place_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
sta::redirect_file_end

# placement picture
# Cells are too small to draw at this size, so the picture shows their density.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [$block getDieArea]
set pixels [expr {[$die dx] > 2 * [$die dy] ? 960 : 480}]
save_image -width $pixels -area [list 0 0 [ord::dbu_to_microns [$die xMax]] \
  [ord::dbu_to_microns [$die yMax]]] $level_dir/reports/4_place.png
