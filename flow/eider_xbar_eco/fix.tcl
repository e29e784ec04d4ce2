source flow/eider_xbar_eco/swaps.tcl

rename write_db write_db_default
proc write_db {path} {
  setup_swaps
  write_db_default $path
}

# hold cells on the extracted wires count among the ECO's 300 added cells,
# five kept in reserve
set route_report [open $::env(LEVEL_DIR)/reports/6_route.rpt]
regexp -line {^cells added (\d+)} [read $route_report] - eco_added
close $route_report
set ::hold_cell_limit [expr {295 - $eco_added}]

source flow/fix.tcl
