# Hold cells on the extracted wires
# An endpoint that the Vt swaps leave under the margin at FF gets one delay
# cell next to its pin: the first of a list in rising delay that brings it
# to the margin without lowering the worst setup slack at SS. The new cells
# are legalized with every other cell locked, and only the nets whose pins
# changed are routed again, on the guides of the rest.
proc add_hold_cells {margin report} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
  set candidates {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

  # endpoints at ports are left to the ports' budgets
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    if {[sta::sta_to_db_pin [get_property $path endpoint]] eq "NULL"} {
      continue
    }
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts $report [format "hold cells: %d endpoints under %s ps after the swaps" [llength $endpoints] $margin]
  if {$endpoints eq ""} {
    return 0
  }
  if {[info exists ::hold_cell_limit] && [llength $endpoints] > $::hold_cell_limit} {
    puts $report "only the worst $::hold_cell_limit get a cell (the ECO's cell budget)"
    set endpoints [lrange $endpoints 0 [expr {$::hold_cell_limit - 1}]]
    if {$endpoints eq ""} {
      return 0
    }
  }
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  set touched {}
  set added {}
  set index 0
  foreach endpoint $endpoints {
    lassign $endpoint name before
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lappend touched [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] - x y
    set inst [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name route_hold_$index -net_name route_hold_net_$index]
    set buffer [get_full_name $inst]
    incr index
    set chosen ""
    foreach cell $candidates {
      replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
      set after [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
      if {$after >= $margin && [sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= $setup_floor} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      foreach cell [lreverse $candidates] {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
        set after [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
        if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= $setup_floor} {
          set chosen $cell
          break
        }
      }
    }
    set db_inst [$block findInst $buffer]
    lappend added $db_inst
    lappend touched [[[$db_inst findITerm Y] getNet] getName]
    puts $report [format "  %s %s at %s: %.1f ps, %.1f ps with the cell" $buffer $chosen $name $before $after]
  }
  # placement of the new cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # routing of the changed nets
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The router works over the whole die, however few the nets (19 minutes
  # on 4 threads for 8 nets), so it takes the detailed route's 8 threads.
  set_thread_count 8
  detailed_route -output_drc $::env(LEVEL_DIR)/reports/6_fix_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts $report "hold cells added [llength $added], nets routed again [llength [lsort -unique $touched]], drc violations $violations"
  set_thread_count 4
  if {$violations > 0} {
    write_db $::env(LEVEL_DIR)/6_fix_failed.odb
    error "$violations routing violations after the hold cells, see $::env(LEVEL_DIR)/reports/6_fix_drc.rpt"
  }
  return [llength $added]
}
