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
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use [get_lib_cells "SDFH* HB*xp67_ASAP7_75t_*"]

# parasitics of the routed database, extracted by flow/repair_check.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_1_repair_before.spef
}

# cells and connections as routed
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set where([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set joins([$net getName]) [pins_of $net]
  }
}

# repair
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0 -setup_margin 0
detailed_placement

# Wires of every net that meets a new, resized or moved cell, or whose pins
# changed, are taken up, so that the router joins them again.
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists where($name)] && $where($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists joins($name)] || $joins($name) ne [pins_of $net]} {
    dict set nets $net 1
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair changed $changed cells, [dict size $nets] nets taken up"
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/6_1_repair_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/reports/6_1_repair_antenna.rpt]

set report [open $level_dir/reports/6_1_repair.rpt w]
puts $report "$::env(DESIGN) repair after detailed route"
puts $report "cells changed $changed"
puts $report "nets routed again [dict size $nets]"
puts $report "drc violations $violations"
puts $report "antenna violations $antennas"
close $report

if {$violations > 0} {
  write_db $level_dir/6_1_repair_failed.odb
  error "$violations routing violations after repair, see $level_dir/reports/6_1_repair_drc.rpt"
}
write_db $level_dir/6_1_repair.odb
