set level_dir $::env(LEVEL_DIR)

# same count as the base top's detailed route
set_thread_count 8

read_db $level_dir/6_edit.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $level_dir/reports/6_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/reports/6_route_antenna.rpt]

set report [open $level_dir/reports/6_route.rpt w]
puts $report "$::env(DESIGN) metal-only change, changed nets routed in detail"
puts $report "drc violations $violations"
puts $report "antenna violations $antennas"
close $report

if {$violations > 0} {
  write_db $level_dir/6_route_failed.odb
  error "$violations routing violations remain, see $level_dir/reports/6_route_drc.rpt"
}
write_db $level_dir/6_route.odb
