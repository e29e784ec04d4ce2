set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/6_route.odb
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/eider_xbar_metal/common.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# timing on the routed wires, extracted by flow/extract.tcl
read_spef -corner slow $level_dir/6_route.spef
read_spef -corner fast $level_dir/6_route.spef
report_stage 6_fix_before "changed nets routed, before repair, extracted"

# Hold with spares
# An endpoint under the margin at FF takes the free spare delay cell or
# buffer nearest its pin, whose input leaves its tie for the endpoint's net
# and whose output drives the pin. No cell is added, moved, resized or given
# another Vt, so setup has only the spares' placement to work with, and a
# spare that lowers the worst setup slack at SS is taken out again.
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set margin $::env(METAL_HOLD_MARGIN)
set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
set free [free_spares]
set delays {}
foreach kind {HB2 HB1 BUF} {
  if {[dict exists $free $kind]} {
    set delays [concat $delays [dict get $free $kind]]
  }
}
set report [open $level_dir/reports/6_fix.rpt w]
puts $report "$::env(DESIGN) metal-only change, repair with spares on extracted wires"

set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  if {[sta::sta_to_db_pin [get_property $path endpoint]] ne "NULL"} {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
puts $report "hold: [llength $endpoints] endpoints under $margin ps at FF, [llength $delays] free delay spares"

set touched {}
set used {}
if {$endpoints ne ""} {
  set_routing_layers -signal M2-M8 -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_global_routing_layer_adjustment M8 1.0
  source flow/eider_xbar/gcells.tcl
  global_route -start_incremental
}
foreach endpoint $endpoints {
  lassign $endpoint name before
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set point [centre [$pin getInst]]
  set order {}
  foreach spare $delays {
    if {$spare ni $used} {
      lappend order [list [distance [centre $spare] $point] $spare]
    }
  }
  if {$order eq ""} {
    puts $report [format "  %s: %.1f ps, no free delay spare left" $name $before]
    continue
  }
  set spare [lindex [lsort -real -index 0 $order] 0 1]
  set net [$pin getNet]
  set input [$spare findITerm A]
  set output [$spare findITerm Y]
  set tie [$input getNet]
  $spare setDoNotTouch 0
  $input disconnect
  $input connect $net
  set load [odb::dbNet_create $block eco_hold_[llength $used]]
  $pin disconnect
  $pin connect $load
  $output connect $load
  set after [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
  if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $setup_floor} {
    $output disconnect
    $pin disconnect
    $pin connect $net
    $input disconnect
    $input connect $tie
    odb::dbNet_destroy $load
    $spare setDoNotTouch 1
    puts $report [format "  %s: %.1f ps, %s would lower setup, left" $name $before [$spare getName]]
    continue
  }
  lappend used $spare
  lappend touched $net $load $tie
  puts $report [format "  %s %s at %s: %.1f ps, %.1f ps with it" [$spare getName] \
    [[$spare getMaster] getName] $name $before $after]
}

if {$touched ne ""} {
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_thread_count 8
  detailed_route -output_drc $level_dir/reports/6_fix_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set_thread_count 4
  puts $report "spares used for hold [llength $used], nets routed again [llength [lsort -unique $touched]], drc violations $violations"
  if {$violations > 0} {
    close $report
    write_db $level_dir/6_fix_failed.odb
    error "$violations routing violations after the hold spares, see $level_dir/reports/6_fix_drc.rpt"
  }
}
close $report

# spares used and left after every stage, by region and family: a spare is
# left while it is free (common.tcl), and used otherwise
set free [free_spares]
set tally {}
set totals {used 0 left 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
    continue
  }
  set kind [expr {[string match SDFH* $master] ? "FLOP" : [family $master]}]
  set state [expr {[dict exists $free $kind] && $inst in [dict get $free $kind] ? "left" : "used"}]
  dict incr tally "[region $inst] $kind $state"
  dict incr totals $state
}
set report [open $level_dir/reports/6_spares.rpt w]
puts $report "$::env(DESIGN) metal-only change: spares used and left after the hold repair"
puts $report "total used [dict get $totals used], left [dict get $totals left]"
foreach key [lsort [dict keys $tally]] {
  puts $report [format "%-12s %-6s %-5s %4d" {*}$key [dict get $tally $key]]
}
close $report
puts "spares used [dict get $totals used], left [dict get $totals left]"

write_db $level_dir/6_fix.odb
