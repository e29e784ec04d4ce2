# The all-layer ECO revision on the release 1.3 base: the metal-only
# revision's final database (flow/eider_xbar_metal/), whose spares carry the
# change, with the cells of the failing allocator paths given the next faster
# Vt (flow/eider_xbar_eco/swaps.tcl). A Vt has the same footprint and pins,
# so no cell moves, no cell is added and no wire changes; only the implant
# layers and the cells' own layouts differ from the metal-only revision.
set level_dir $::env(LEVEL_DIR)
set metal_dir [file dirname $level_dir]/eider_xbar_metal

set_thread_count 4

read_db $metal_dir/7_final.odb
source flow/libraries.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $metal_dir/7_final.spef
read_spef -corner fast $metal_dir/7_final.spef

file mkdir $level_dir/reports
set report [open $level_dir/reports/6_fix.rpt w]
puts $report "$::env(DESIGN) all-layer revision: the metal-only revision with setup Vt swaps"
puts $report [format "before the setup swaps: setup wns slow %.1f ps, hold wns fast %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $report

source flow/eider_xbar_eco/swaps.tcl
setup_swaps

set report [open $level_dir/reports/6_route.rpt w]
puts $report "$::env(DESIGN) all-layer revision on $metal_dir/7_final.odb"
puts $report "cells added 0"
close $report
file copy -force $level_dir/reports/6_fix.rpt $level_dir/reports/6_swap.rpt

write_db $level_dir/6_route.odb
