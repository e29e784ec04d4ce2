# The top's repair buffers can land over the partitions, further from a free
# row than the legalizer looks by default (DPL-0036), as the tree's root
# buffers do, so legalization here looks 60 um around.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  detailed_placement_default -max_displacement {60 60} {*}$args
}

# The global router blocks its top layer over any macro whose obstructions
# reach the layer below, so with the partitions obstructed up to M6 it gave
# M7 no capacity over them, and clk and rst_n went round the crossbar. The
# layer above the top joins the signal range here with no capacity, which
# keeps M7 open over the partitions and routes nothing on the layer above.
rename set_routing_layers set_routing_layers_default
proc set_routing_layers {args} {
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set above [[$tech findRoutingLayer [expr {[$top getRoutingLevel] + 1}]] getName]
  set index [expr {[lsearch -exact $args -signal] + 1}]
  lset args $index [lindex [split [lindex $args $index] -] 0]-$above
  set_routing_layers_default {*}$args
  set_global_routing_layer_adjustment $above 1.0
}

# Port buffers at the partitions' pins
# The tree stage's port rule takes a partition for a register (odb calls a
# block with clocked arcs sequential), so 1,095 top ports met a partition's
# pin with nothing between (sign-off, electrical:port_buffers). Sign-off sees
# no further than the pin, so each such port gets a buffer of its own here,
# ahead of the first repair.
# Long nets read slower in slew once routed and extracted than with the
# global route's estimate: up to 5% in run T4, and with the 10.368 um
# channels 28% and 34% on two spine nets of over 100 um (place1043/A 281.9
# to 359.9 ps, place736/A 251.0 to 335.3 ps). Repaired with 30% to spare on
# the 1.0 GHz top of trial G1, three pins still read over the kit's 320 ps
# once routed (place824/A 343.8 ps, at least 1.53 times its estimate), so
# the top repairs slew with 45% to spare, as the crossbar does, and
# capacitance with 10%.
proc buffer_partition_ports {} {
  set block [ord::get_db_block]
  set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(SYNTH_VT) 0]]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # The legalizer that places each new buffer divides by zero (signal 8 in
  # Opendp::pointOffMacro) until a legalization has set it up in this session.
  detailed_placement
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    # An output whose net also feeds other loads needs one too, such as a
    # chain's end on a flop with functional loads (scan_out[22] in run C2).
    set partition 0
    set shared 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition 1
      }
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {!$partition && !($shared && [$bterm getIoType] eq "OUTPUT")} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
        -location $location -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
        -load_pins [get_ports [$bterm getName]] -location $location \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  puts "$count ports at partition pins given a buffer"
}
# Clock sinks far from their driver
# In run T5 the tree left u_event_counters.count_q[868] 111 um from the
# repeater that drives it alone, so its clock pin read 74.4 ps of slew at TT
# against sign-off's 60. A register clocked from more than 60 um away gets a
# tree buffer halfway along.
proc buffer_far_clock_sinks {} {
  set block [ord::get_db_block]
  set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(SYNTH_VT) 0]]
  set limit [ord::microns_to_dbu 60]
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        lassign [$other getAvgXY] - driver_x driver_y
        lassign [$iterm getAvgXY] - sink_x sink_y
        if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $limit} {
          set x [ord::dbu_to_microns [expr {($sink_x + $driver_x) / 2}]]
          set y [ord::dbu_to_microns [expr {($sink_y + $driver_y) / 2}]]
          lappend far [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $x $y]
        }
      }
    }
  }
  foreach sink $far {
    lassign $sink pin net x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary -net [get_nets $net] \
      -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clock_sink_buffer -net_name clock_sink_net
    puts "clock buffer for $pin at $x $y"
  }
  puts "[llength $far] far clock sinks given a buffer"
}

rename repair_design repair_design_default
proc repair_design {args} {
  if {![info exists ::partition_ports_buffered]} {
    set ::partition_ports_buffered 1
    buffer_partition_ports
    global_route -start_incremental
    buffer_far_clock_sinks
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  repair_design_default -slew_margin 45 -cap_margin 10 {*}$args
}

# Hold margins at global route
# Extraction read hold at FF worse than the global route's estimate, by
# class of endpoint (run C5's top, the same netlist read both ways):
#   scan links (SI pins), 1,002 endpoints: 1.7 ps median, 7.5 ps at the
#   first percentile, 16.7 ps worst
#   other endpoints of the top: 1.8 ps median, 20.6 ps worst, at spine
#   registers fed by an ingress partition
#   the partitions' input pins: 15.0 ps median, 31.6 ps worst
#   the allocator's request registers, fed from the spine: 40.0 ps worst
# The functional paths are repaired to 30 ps, as in run T5, where 10 left
# spine_req_bitmap_q[3] to u_allocator.request_bitmap[3] at -2.2 ps at
# sign-off. The scan links keep the tree stage's 10 ps, since at 30 they
# took 2,400 of the top's 2,886 hold cells in run C5. The fix stage on the
# extracted wires takes up what these margins leave (flow/fix.tcl).
set ::env(HOLD_MARGIN) 30
set ::scan_hold_margin 10
rename repair_timing repair_timing_default
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_default {*}$args]
  }
  set scan_pins [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_pins
  repair_timing_default {*}$args
  unset_path_exceptions -hold -to $scan_pins
  set index [lsearch -exact $args -hold_margin]
  lset args [expr {$index + 1}] $::scan_hold_margin
  repair_timing_default {*}$args
}

source flow/eider_xbar/gcells.tcl
source flow/grt.tcl
