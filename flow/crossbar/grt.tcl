# The crossbar's global-route stage: the steps of flow/grt.tcl with three
# additions, each for a row that the sign-off of run F2 left open
# (runs/2026-12-20-full-pass.rst, runs/2026-12-20-top-signoff.rst).
#
# 1. Port buffers. The tree stage's port rule gives a buffer only where a
#    port meets logic through a plain net; in_valid[0..7] reach only the
#    input clock gates' enables, and scan_out[1] and scan_out[2] share their
#    net with the last flop's functional loads, so sign-off found 10 ports
#    that meet logic with no buffer (electrical). Here an input may meet only
#    buffers, flops and tie cells (a clock gate's enable counts as logic), and
#    an output's net may hold nothing but its driver when that is a buffer or
#    a flop. The nets that the buffers change are routed again before the
#    repair, which otherwise judges them by wire load and left the net from
#    the last flop of chain 3 to its buffer at 424.8 ps.
# 2. Input hold as sign-off reads it. The SDC's port budgets count from the
#    clock pin of one register, chosen by at_mean_arrival nearest the mean
#    arrival at both corners at once. Sign-off loads one corner a session and
#    picks the register nearest that corner's mean, so where the shared
#    register arrives late at the fast corner, input hold reads better in the
#    flow than at sign-off: scan_in[1] read +1.6 ps here and -13.2 ps at
#    sign-off, with the reference 15.0 ps after the fast mean. The inputs'
#    minimum delays move earlier by that lateness for the repairs of this
#    stage; the SDC itself is unchanged.
# 3. Slew and capacitance margin. On F2's netlist, extraction of the routed
#    crossbar read slew at the kit's 320 ps limit or over at 214 pins, with
#    1.28 times the global route's estimate at the median of those and up to
#    1.75 times (net4625, 110 um from place4625 to seven OAI22 inputs: wire
#    capacitance 35.7 fF extracted against 28.7 estimated, wire delay 114 ps
#    against 49, slew 353.9 ps against 187.7). Slew is repaired here to 45%
#    under the limit, which covers that ratio, and capacitance to 20% under.
#    Legalization and the incremental route after one round of repair left
#    16 pins over the limit (net5408: 116 um from place5408 to six loads at
#    452.1 ps), so the repair runs a second round on the new routes. A wire
#    over 80 um gets a repeater, since the repair left the last flop of chain
#    3 driving 129 um to its port buffer through one BUFx8 at 348.4 ps.

set SLEW_MARGIN 45
set CAP_MARGIN 20
set MAX_WIRE_LENGTH 80

proc plain_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match TIE* [$master getName]]} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  if {[get_property $cell is_buffer]} {
    return 1
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc buffer_logic_ports {} {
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
    set iterms [$net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    if {[$bterm getIoType] eq "INPUT"} {
      set plain 1
      foreach iterm $iterms {
        if {![plain_load $iterm]} {
          set plain 0
        }
      }
      if {$plain} {
        continue
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
        -location $location -buffer_name port_buffer -net_name port_net
    } else {
      if {[llength $iterms] == 1 && [plain_load [lindex $iterms 0]]} {
        continue
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary -net [get_nets [$net getName]] \
        -load_pins [get_ports [$bterm getName]] -location $location \
        -buffer_name port_buffer -net_name port_net
    }
    puts "port buffer at [$bterm getName]"
    incr count
  }
  puts "$count ports that meet logic given a buffer"
}

proc align_input_hold {} {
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
    puts [format "%s: reference %s arrives %.1f ps after the fast mean, %d inputs" \
      $clock $label $late [llength $ports]]
    if {$late > 0 && [llength $ports]} {
      set_input_delay -min [expr {-$late}] -clock $clock -reference_pin [get_pins $label] [get_ports $ports]
    }
  }
}

set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/5_cts.odb
source flow/libraries.tcl
source flow/stage_report.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use [get_lib_cells "SDFH* HB*xp67_ASAP7_75t_*"]

foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $level_dir/reports/5_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_grt_routed "globally routed, before repair, global-route parasitics"

# port buffers
global_route -start_incremental
buffer_logic_ports
global_route -end_incremental

# input hold as sign-off reads it
estimate_parasitics -global_routing
align_input_hold

# repair, two rounds
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN -max_wire_length $MAX_WIRE_LENGTH
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/reports/5_grt_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  report_stage 5_grt_repair$round "global route, repair round $round, global-route parasitics"
}
check_placement -verbose

# antennas
set antennas [check_antennas -report_file $level_dir/reports/5_grt_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $level_dir/reports/5_grt_antenna.rpt]
}

write_db $level_dir/5_grt.odb

estimate_parasitics -global_routing
report_stage 5_grt "global route and repair, global-route parasitics"
set report [open $level_dir/reports/5_grt.rpt a]
puts $report "antenna violations $antennas"
close $report
