# The ECO's gates lengthen paths of the allocator's one-cycle step, so its
# fix stage on the extracted wires also repairs setup, after the base top's
# hold fix. Cells of a failing path to an allocator register, flops too,
# get the next faster Vt, which has the same footprint and pins, so no cell
# moves and no wire changes. A swap that takes hold at FF below the hold
# margin, or below its worst before the swaps where that is lower, is taken
# back. Failing paths elsewhere are the base top's own and are left alone.
# A path fails here below 5 ps of slack: trial E11 (the ECO with the changed
# value taken past the base's repeaters) stopped its swaps at +0.1 ps, and
# the stage's two corners in one session differ from sign-off's one corner
# a session, so the swaps leave that margin where hold allows.
set ::eco_setup_margin 5.0
proc setup_swaps {} {
  set margin $::eco_setup_margin
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set hold_floor [expr {min($::env(HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}]
  set swaps {}
  for {set round 0} {$round < 4} {incr round} {
    # Paths are read before any swap, since a swap invalidates them.
    set targets {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      if {![string match u_allocator.* [get_full_name [get_property $path endpoint]]]} {
        continue
      }
      set cells {}
      foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || [[$pin getInst] isBlock]} {
          continue
        }
        set inst [$pin getInst]
        if {[$inst getName] ni $cells} {
          lappend cells [$inst getName]
        }
      }
      lappend targets [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set count [llength $swaps]
    foreach target $targets {
      lassign $target endpoint cells
      set to [get_pins -quiet $endpoint]
      if {$to eq ""} {
        set to [get_ports -quiet $endpoint]
      }
      foreach name $cells {
        # an endpoint can have a path in more than one group
        set slack ""
        foreach path [find_timing_paths -path_delay max -scenes slow -to $to] {
          if {$slack eq "" || [get_property $path slack] < $slack} {
            set slack [get_property $path slack]
          }
        }
        if {$slack eq "" || $slack >= $margin} {
          break
        }
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set suffix [string range $master [string first _ASAP7 $master] end]
        if {![dict exists $faster $suffix]} {
          continue
        }
        set faster_master [string map [list $suffix [dict get $faster $suffix]] $master]
        replace_cell [get_cells $name] [lindex [get_lib_cells $faster_master] 0]
        if {[sta::time_sta_ui [sta::worst_slack_scene $fast min]] < $hold_floor} {
          replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
          continue
        }
        lappend swaps "$name $master -> $faster_master (endpoint $endpoint, setup slack was [format %.1f $slack] ps)"
      }
    }
    if {[llength $swaps] == $count} {
      break
    }
  }
  set report [open $::env(LEVEL_DIR)/reports/6_fix.rpt a]
  puts $report "setup swaps [llength $swaps]"
  foreach swap $swaps {
    puts $report "  $swap"
  }
  puts $report [format "after the setup swaps: setup wns slow %.1f ps, hold wns fast %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  close $report
}
