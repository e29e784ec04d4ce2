# Hold at the ECO's global route
# The ECO routes every signal net of the base again, clock nets included, so
# the top's clock wires come out other than in the base. In run E6 the new
# wire from clkbuf_1_1_1_clk to u_ingress3/clk was 20 ps faster at FF than
# the base's, which took the partition's launch that much earlier, and hold
# at FF missed by 8.6 ps at spine_req_output_q[19], whose D pin the
# partition's output drives with no cell between (the fix stage's Vt swaps
# had nothing to slow). So, after the global route and before the detailed
# route, each endpoint whose hold slack at FF on the global route's wires
# is below ECO_HOLD_MARGIN gets one delay cell next to its pin: the first
# of a list in rising delay that brings it to that margin without
# lowering the worst setup slack at SS below zero or below its value before.
# The cells count among the ECO's added cells, and are legalized with the
# locked base cells around them. Endpoints at ports are left to the ports'
# budgets. The base top left its scan links at 10 ps of its own global
# route's estimate, which this route reads a few ps either side, so scan
# links get a cell here only under 5 ps.
set ::scan_hold_margin 5
proc eco_hold_buffers {limit} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set margin $::env(ECO_HOLD_MARGIN)
  set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
  set candidates {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    set slack [get_property $path slack]
    if {[get_property $pin lib_pin_name] eq "SI" && $slack >= $::scan_hold_margin} {
      continue
    }
    lappend endpoints [list [get_full_name $pin] $slack]
  }
  set report [open $::env(LEVEL_DIR)/reports/6_route_hold.rpt w]
  puts $report "$::env(DESIGN) ECO: hold at FF on the global route's wires"
  puts $report [format "worst hold slack %.1f ps, %d endpoints below the margin of %s ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [llength $endpoints] $margin]
  if {[llength $endpoints] > $limit} {
    puts $report "only the worst $limit get a cell (the ECO's cell budget)"
    set endpoints [lrange $endpoints 0 [expr {$limit - 1}]]
  }
  set index 0
  foreach endpoint $endpoints {
    lassign $endpoint name before
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] - x y
    # the tool appends a number to both names
    set inst [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set buffer [get_full_name $inst]
    incr index
    set chosen ""
    set target [expr {[string match */SI $name] ? $::scan_hold_margin : $margin}]
    foreach cell $candidates {
      replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
      set after [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
      if {$after >= $target
          && [sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= $setup_floor} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      # none reaches the margin: the slowest that keeps setup
      foreach cell [lreverse $candidates] {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
        set after [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
        if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= $setup_floor} {
          set chosen $cell
          break
        }
      }
    }
    dict set ::eco_cells $buffer 1
    puts $report [format "  %s %s at %s: %.1f ps, %.1f ps with the cell" $buffer $chosen $name $before $after]
  }
  puts $report [format "after: worst hold slack %.1f ps, worst setup slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  close $report
  return $index
}
