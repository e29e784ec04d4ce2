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

# timing on the routed wires, extracted by flow/extract.tcl
read_spef -corner slow $level_dir/6_route.spef
read_spef -corner fast $level_dir/6_route.spef
report_stage 6_fix_before "routed, before the hold fix, extracted"

# Hold on the extracted wires
# Endpoints under the margin first get the next slower Vt on their
# data-path cells, which has the same footprint and pins and leaves every
# wire as it is. A swap that lowers the worst setup slack is taken back.
# What remains gets delay cells (flow/hold_cells.tcl).
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set margin $::env(HOLD_MARGIN)
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set swaps {}
set setup_floor [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
# Paths are read before any swap, since a swap invalidates them.
set targets {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin] {
  set cells {}
  foreach point [get_property $path points] {
    # a port has no instance
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
      continue
    }
    if {[$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  lappend targets [list [get_full_name [get_property $path endpoint]] $cells]
}
foreach target $targets {
  lassign $target endpoint cells
  foreach name [lreverse $cells] {
    set slack [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint]] slack]
    if {$slack >= $margin} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set suffix [string range $master [string first _ASAP7 $master] end]
    if {![dict exists $slower $suffix]} {
      continue
    }
    set slower_master [string map [list $suffix [dict get $slower $suffix]] $master]
    replace_cell [get_cells $name] [lindex [get_lib_cells $slower_master] 0]
    if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $setup_floor} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
      continue
    }
    lappend swaps "$name $master -> $slower_master (endpoint $endpoint, hold slack was [format %.1f $slack] ps)"
  }
}

set report [open $level_dir/reports/6_fix.rpt w]
puts $report "$::env(DESIGN) hold fix on the routed database, Vt swaps and then hold cells"
puts $report "cells swapped [llength $swaps]"
foreach swap $swaps {
  puts $report "  $swap"
}

# Cells are added only under 5 ps. On extracted wires this stage reads what
# sign-off reads (10.8 ps worst at FF in run C5, both), and the global route
# leaves the scan links at 10 ps of its own estimate, which extraction
# reads a few ps either side.
if {$::env(PARTITIONS) ne ""} {
  source flow/eider_xbar/gcells.tcl
}
source flow/hold_cells.tcl
add_hold_cells 5.0 $report
puts $report [format "hold wns fast %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "setup wns slow %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
close $report

write_db $level_dir/6_fix.odb
