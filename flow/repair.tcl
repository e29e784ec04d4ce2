# Repair after detailed routing, on the extracted parasitics of the route.
# Long nets read 40 to 90 ps slower in slew once extracted than with the
# global route's estimate, and repair_design before routing has no margin,
# so a level that misses the slew limit at sign-off repairs here: slew and
# capacitance with a margin, port buffers where a port meets logic, and hold.
# Only the new and resized cells move, and only the nets whose pins changed
# lose their wires, so the router redoes a few nets, not the block.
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
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_route.spef
}

# Input hold against each corner's own mean clock arrival
# The SDC's port budgets count from the clock pin of one register, chosen
# nearest the mean arrival at both corners at once. Sign-off reads one corner
# a session, each with its own register nearest that corner's mean, so where
# the shared register arrives late at the fast corner, input hold reads better
# here than at sign-off (crossbar, scan_in[1]: +1.6 ps here, -13.2 ps at
# sign-off, with the reference 15.0 ps after the fast mean). The inputs' min
# delays move earlier by that lateness, so that repair sees sign-off's hold.
foreach name [array names ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  set label [join [lrange [split $name ,] 1 end] ,]
  set reference $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure $clock] - pins means
  set late [sta::time_sta_ui [expr {[dict get $pins $reference fast] - [dict get $means fast]}]]
  set ports {}
  dict for {pin keys} $::clock_arrival::referenced {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach key [dict keys $keys] {
      if {[get_property [lindex [split $key ,] 0] full_name] eq $clock} {
        lappend ports [get_full_name $pin]
      }
    }
  }
  puts [format "%s: reference %s arrives %.1f ps after the fast mean, %d inputs" $clock $label $late [llength $ports]]
  if {$late > 0 && [llength $ports]} {
    set_input_delay -min [expr {-$late}] -clock $clock -reference_pin [get_pins $label] [get_ports $ports]
  }
}
report_stage 6_1_repair_before "routed, extracted parasitics, before repair"

set block [ord::get_db_block]
set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(SYNTH_VT) 0]]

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
foreach inst [$block getInsts] {
  set where([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set joins([$net getName]) [pins_of $net]
  }
}

foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# port buffers
# Sign-off wants a buffer or a register at every switching port, and repair
# before routing can hang logic on a port's net after the tree stage gave
# ports their buffers. Here an input may meet only buffers and flops (a clock
# gate's enable counts as logic), and an output's net may hold nothing but
# its driver, a buffer or a flop.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc plain {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  if {[get_property $cell is_buffer]} {
    return 1
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  if {[$bterm getIoType] eq "INPUT"} {
    set ok 1
    foreach iterm $iterms {
      if {![plain $iterm] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set ok 0
      }
    }
    if {$ok} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
      -location $location -buffer_name port_buffer -net_name port_net
  } else {
    if {[llength $iterms] == 1 && [plain [lindex $iterms 0]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
      -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  puts "port buffer at [$bterm getName]"
  incr ports
}

# slew, capacitance and hold on the extracted parasitics
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Only new and resized cells move: the rest stand locked while they are
# legalized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists where($name)] && [lindex $where($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status($name)
  }
}
check_placement -verbose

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
puts "repair changed $changed cells, gave $ports ports a buffer, [dict size $nets] nets taken up"
global_route -end_incremental
write_db $level_dir/6_1_repair_placed.odb
detailed_route -output_drc $level_dir/reports/6_1_repair_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/reports/6_1_repair_antenna.rpt]

set report [open $level_dir/reports/6_1_repair.rpt w]
puts $report "$::env(DESIGN) repair after detailed route"
puts $report "cells changed $changed"
puts $report "ports given a buffer $ports"
puts $report "nets routed again [dict size $nets]"
puts $report "drc violations $violations"
puts $report "antenna violations $antennas"
close $report

# A routing with violations is kept apart, so that make does not take it as done.
if {$violations > 0} {
  write_db $level_dir/6_1_repair_failed.odb
  error "$violations routing violations after repair, see $level_dir/reports/6_1_repair_drc.rpt"
}
write_db $level_dir/6_1_repair.odb
