set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set base_dir [file dirname $level_dir]/eider_xbar

# same count as the base top's detailed route
set_thread_count 8

read_db $base_dir/7_final.odb
source flow/libraries.tcl
source flow/eider_xbar_eco/place.tcl

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Same layers as the top's global route (flow/eider_xbar/grt.tcl): M8 joins
# the signal range with no capacity, which keeps M7 open over the partitions.
set_routing_layers -signal M2-M8 -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M8 1.0

# nets of the frozen netlist that the change taps (scripts/eco_points.py)
source $level_dir/eco_points.tcl

set block [ord::get_db_block]
set ::eco_cells [dict create]

# fill goes back in at the final stage
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}

proc register {input name} {
  set block [ord::get_db_block]
  foreach suffix {_SDFF_PP0_ _SDFF_PP1_ _DFF_P_ _DFFE_PP_} {
    set inst [$block findInst "u_allocator.g_input\\\[$input\\\].u_input.$name\$$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no register $name of input $input"
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# A net matched to a function is a root unless a buffer or inverter drives
# it from another net of the same function.
proc roots {key} {
  set names {}
  foreach point $::eco_point($key) {
    lappend names [lindex $point 0]
  }
  set result {}
  foreach point $::eco_point($key) {
    lassign $point name polarity
    set driver [[find_net $name] getFirstOutput]
    set master [[$driver getInst] getMaster]
    set copy 0
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
              && [[$iterm getNet] getName] in $names} {
          set copy 1
        }
      }
    }
    if {!$copy} {
      lappend result [list [find_net $name] $polarity]
    }
  }
  return $result
}

# the first root of the given polarity, else of the other one
proc tap {key polarity} {
  set found {}
  foreach root [roots $key] {
    if {[lindex $root 1] eq $polarity} {
      return [lindex $root 0]
    }
    set found $root
  }
  if {$found eq ""} {
    error "no net for $key"
  }
  return [list [lindex $found 0] inverted]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# A new cell of the change, placed at the given point, with its inputs on
# the given nets and its output on a new net.
proc eco_cell {type name x y inputs {output Y}} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net NULL
  if {$output ne ""} {
    set net [new_net ${name}_net]
    [$inst findITerm $output] connect $net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  dict set ::eco_cells $name 1
  return $net
}

# A load that only reaches scan inputs, directly or through buffers, keeps
# the frozen value.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Every functional load of a net moves to the changed value, the new cells
# of the change excepted, since they read the frozen one.
proc move_loads {old new} {
  set moved 0
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::eco_cells [[$iterm getInst] getName]]} {
      continue
    }
    if {[scan_only $iterm]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  if {$moved == 0} {
    error "no load of [$old getName] moved"
  }
  puts "[$old getName]: $moved loads moved to [$new getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# per input: the flag, the residual's any-bit and the favored candidacy
set scan_added [dict create]
for {set i 0} {$i < 8} {incr i} {
  set hit0 [register $i hit0]
  lassign [location $hit0] x y
  lappend centre_x $x
  lappend centre_y $y
  set prefix eco_input$i

  # The flag joins the leaf and scan chain of its input's hit0 register,
  # just ahead of it in the chain.
  set won_qn [new_net ${prefix}_won_qn]
  set won_d [new_net ${prefix}_won_d]
  set won [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] \
    "u_allocator.g_input\\\[$i\\\].u_input.won\$_SDFF_PP0_"]
  foreach {pin net} [list CLK [pin_net $hit0 CLK] SE [pin_net $hit0 SE] SI [pin_net $hit0 SI] \
                       D $won_d QN $won_qn] {
    [$won findITerm $pin] connect $net
  }
  [$hit0 findITerm SI] disconnect
  [$hit0 findITerm SI] connect $won_qn
  $won setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $won setPlacementStatus PLACED
  dict set ::eco_cells [$won getName] 1
  dict set scan_added [string map {\\ {}} [$hit0 getName]] [$won getName]

  foreach name {hit0 hit0_open hit1 unicast0 unicast1 request0 request0_open request1_open} {
    set qn($name) [pin_net [register $i $name] QN]
  }
  for {set k 0} {$k < 8} {incr k} {
    set residual($k) [pin_net [register $i "residual\\\[$k\\\]"] QN]
  }

  # not partial: flag clear or residual empty
  set low [eco_cell AND4x1 ${prefix}_empty_low $x $y \
    [list A $residual(0) B $residual(1) C $residual(2) D $residual(3)]]
  set high [eco_cell AND4x1 ${prefix}_empty_high $x $y \
    [list A $residual(4) B $residual(5) C $residual(6) D $residual(7)]]
  set not_partial($i) [eco_cell AO21x1 ${prefix}_not_partial $x $y [list A1 $low A2 $high B $won_qn]]
  set partial($i) [eco_cell INVx1 ${prefix}_partial $x $y [list A $not_partial($i)]]

  # favored: partial, multicast hit and candidate in that engine
  set hit0_both [eco_cell NOR3x1 ${prefix}_hit0_partial $x $y \
    [list A $not_partial($i) B $qn(hit0_open) C $qn(hit0)]]
  set favored(0,$i) [eco_cell AND2x2 ${prefix}_favored0 $x $y [list A $hit0_both B $qn(unicast0)]]
  set hit1_both [eco_cell NOR2x1 ${prefix}_hit1_partial $x $y [list A $not_partial($i) B $qn(hit1)]]
  set favored(1,$i) [eco_cell AND2x2 ${prefix}_favored1 $x $y [list A $hit1_both B $qn(unicast1)]]

  set place($i) [list $x $y]
  foreach name [array names qn] {
    set frozen($i,$name) $qn($name)
  }
}

# any favored candidate in each engine
set x [expr {[tcl::mathop::+ {*}$centre_x] / 8.0}]
set y [expr {[tcl::mathop::+ {*}$centre_y] / 8.0}]
foreach engine {0 1} {
  set low [eco_cell OR4x1 eco_favored${engine}_low $x $y \
    [list A $favored($engine,0) B $favored($engine,1) C $favored($engine,2) D $favored($engine,3)]]
  set high [eco_cell OR4x1 eco_favored${engine}_high $x $y \
    [list A $favored($engine,4) B $favored($engine,5) C $favored($engine,6) D $favored($engine,7)]]
  set any_favored($engine) [eco_cell OR2x2 eco_favored${engine}_any $x $y [list A $low B $high]]
}

set reset [tap rst true]
if {[llength $reset] == 2} {
  error "the core reset has no net of its own polarity"
}
set no_reset [eco_cell INVx1 eco_no_reset $x $y [list A $reset]]
set slot_start_qn [pin_net [$block findInst "u_allocator.slot_start\$_SDFF_PP0_"] QN]
set slot_end_qn [pin_net [$block findInst "u_allocator.slot_end\$_SDFF_PP0_"] QN]

for {set i 0} {$i < 8} {incr i} {
  lassign $place($i) x y
  set prefix eco_input$i

  # An input stays a candidate unless another input is favored and it is
  # not (the arbiters then see only favored inputs).
  set keep0 [eco_cell OAI21x1 ${prefix}_keep0 $x $y \
    [list A1 $frozen($i,hit0) A2 $not_partial($i) B $any_favored(0)]]
  set keep1 [eco_cell OAI21x1 ${prefix}_keep1 $x $y \
    [list A1 $frozen($i,hit1) A2 $not_partial($i) B $any_favored(1)]]

  set drop0 [eco_cell INVx1 ${prefix}_drop0 $x $y [list A $keep0]]
  foreach key {win0 win1 pop} {
    set value($key) [tap $key,$i true]
    if {[llength $value($key)] == 2} {
      set value($key) [eco_cell INVx1 ${prefix}_$key $x $y [list A [lindex $value($key) 0]]]
    }
  }

  # Masks at the registers
  # ABC merged each engine's candidacy into its arbiter and the arbiter into
  # the logic after it, so no net carries a candidacy or grant alone. The
  # change therefore masks the registers that the candidacy reads, and
  # corrects the few other readers of those registers. A partial head's
  # unicast requests read as absent (request0, request0_open,
  # request1_open). An input that is not kept reads as unicast-taken in its
  # engine (unicast0, unicast1) and as having no unicast request there.
  set qn_unicast0 [eco_cell AND2x2 ${prefix}_unicast0 $x $y [list A $frozen($i,unicast0) B $keep0]]
  move_loads $frozen($i,unicast0) $qn_unicast0
  set open0 [eco_cell NOR2x1 ${prefix}_request0_kept $x $y \
    [list A $frozen($i,request0_open) B $partial($i)]]
  set request0_open [eco_cell NAND2x1 ${prefix}_request0_open $x $y [list A $open0 B $keep0]]
  move_loads $frozen($i,request0_open) $request0_open
  set request0 [eco_cell OR2x2 ${prefix}_request0 $x $y [list A $frozen($i,request0) B $partial($i)]]
  move_loads $frozen($i,request0) $request0
  set qn_unicast1 [eco_cell AND2x2 ${prefix}_unicast1 $x $y [list A $frozen($i,unicast1) B $keep1]]
  move_loads $frozen($i,unicast1) $qn_unicast1

  # Engine 1 withholds an input that engine 0 may take as a unicast while
  # engine 0's multicast candidacy counts, also when the mask hides it from
  # engine 0. Such an input's unicast request is cleared for engine 1.
  set hit0 [eco_cell INVx1 ${prefix}_hit0 $x $y [list A $frozen($i,hit0)]]
  set withheld [eco_cell AND4x1 ${prefix}_withheld $x $y \
    [list A $drop0 B $hit0 C $frozen($i,unicast0) D $slot_start_qn]]
  set open1 [eco_cell NOR2x1 ${prefix}_request1_kept $x $y \
    [list A $frozen($i,request1_open) B $partial($i)]]
  set masked1 [eco_cell NAND2x1 ${prefix}_request1_masked $x $y [list A $open1 B $keep1]]
  set request1_open [eco_cell OR2x2 ${prefix}_request1_open $x $y [list A $masked1 B $withheld]]
  move_loads $frozen($i,request1_open) $request1_open

  # unicast0 and unicast1 take their next state from unicast0, which reads
  # as set for an input that is not kept. Such an input cannot win in
  # engine 0, so its next state is the frozen unicast0 or an engine 1
  # unicast win.
  set unicast0 [eco_cell INVx1 ${prefix}_unicast0_set $x $y [list A $frozen($i,unicast0)]]
  set unicast_next [eco_cell AO31x2 ${prefix}_unicast_next $x $y \
    [list A1 $value(win1) A2 $frozen($i,hit1) A3 $slot_start_qn B $unicast0]]
  set unicast0_next [eco_cell AND3x1 ${prefix}_unicast0_next $x $y \
    [list A $unicast_next B $slot_end_qn C $no_reset]]
  foreach {name next} [list unicast0 $unicast0_next unicast1 $unicast_next] {
    set flop [register $i $name]
    set d [eco_cell AO22x1 ${prefix}_${name}_d $x $y \
      [list A1 $keep0 A2 [pin_net $flop D] B1 $drop0 B2 $next]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $d
  }

  # flag: set by a multicast win in either engine, cleared by the pop
  set hit1 [eco_cell INVx1 ${prefix}_hit1 $x $y [list A $frozen($i,hit1)]]
  set no_win [eco_cell AOI22x1 ${prefix}_no_win $x $y \
    [list A1 $value(win0) A2 $hit0 B1 $value(win1) B2 $hit1]]
  set won [$block findInst "u_allocator.g_input\\\[$i\\\].u_input.won\$_SDFF_PP0_"]
  eco_cell AOI211x1 ${prefix}_won_next $x $y \
    [list A1 [pin_net $won QN] A2 $no_win B $reset C $value(pop) Y [pin_net $won D]] {}
}

puts "[dict size $::eco_cells] cells added by the change"

# chains with the flags, for the scan flush
set in [open $base_dir/reports/4_place_scan.rpt]
set lines [split [read -nonewline $in] \n]
close $in
set added [dict create]
set chain ""
foreach line $lines {
  regexp {^chain (\d+)$} $line - chain
  if {[dict exists $scan_added [string map {\\ {}} [lindex $line 0]]]} {
    dict incr added $chain
  }
}
set out [open $level_dir/reports/eco_scan.rpt w]
foreach line $lines {
  regexp {^chain (\d+)$} $line - chain
  set flop [string map {\\ {}} [lindex $line 0]]
  if {[dict exists $scan_added $flop]} {
    puts $out "  [dict get $scan_added $flop] clk"
  }
  if {[regexp {^(\d+)(\s+\S+\s+\S+\s+\S+\s+)(\d+)(\s+\d+\s+\S+)$} $line - number middle flops rest] \
        && [dict exists $added $number]} {
    set line [format "%s%s%*d%s" $number $middle [string length $flops] \
      [expr {$flops + [dict get $added $number]}] $rest]
  }
  puts $out $line
}
close $out
puts "flags added per chain: $added"

# The changed netlist against the resynthesized RTL, before routing: every
# register's next state, output and macro input on random states.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/6_eco.v
puts [exec python3 scripts/eco_points.py check $level_dir/6_eco.v $level_dir/1_synth.v \
  $platform/lib/NLDM {*}$::env(MACRO_LIBS) 2>@1]

# Routing
# The router cannot take up a routed database and route only the changed
# nets: it routed every net again over the old wires (203,403 violations
# at a fifth of the first pass). So the new cells are legalized among the
# locked old ones, and every signal net is routed again from a new global
# route, with the settings of the top's own route.
eco_place
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $level_dir/reports/6_route_congestion.rpt
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $level_dir/reports/6_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/reports/6_route_antenna.rpt]

set report [open $level_dir/reports/6_route.rpt w]
puts $report "$::env(DESIGN) allocator ECO on the base top's final database"
puts $report "cells added [dict size $::eco_cells]"
puts $report "drc violations $violations"
puts $report "antenna violations $antennas"
close $report

if {$violations > 0} {
  write_db $level_dir/6_route_failed.odb
  error "$violations routing violations remain, see $level_dir/reports/6_route_drc.rpt"
}
write_db $level_dir/6_route.odb
