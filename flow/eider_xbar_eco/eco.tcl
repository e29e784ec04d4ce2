set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set base_dir [file dirname $level_dir]/eider_xbar

# same count as the base top's detailed route
set_thread_count 8

read_db $base_dir/7_final.odb
source flow/libraries.tcl
source flow/eider_xbar_eco/place.tcl
source flow/eider_xbar_eco/hold.tcl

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
# and the same copies of the guides at the crossbar's west edge
source flow/eider_xbar/gcells.tcl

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

# A kept net of a module keeps the netlist's escapes in the database
# (u_allocator.win0\[0\]), while the points name it as the RTL does.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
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
    lappend names [plain [lindex $point 0]]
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
              && [plain [[$iterm getNet] getName]] in $names} {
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

# the net of a function, of its own polarity and driven by a cell, whose
# driver is nearest the point
proc nearest {key x y} {
  set best ""
  foreach point $::eco_point($key) {
    lassign $point name polarity
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$polarity ne "true" || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {abs([ord::dbu_to_microns $driver_x] - $x) + abs([ord::dbu_to_microns $driver_y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of its own polarity for $key"
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# A new cell of the change, placed at the given point, with its inputs on
# the given nets and its output on a new net. The gates are SLVT, because
# they lengthen paths of the allocator's one-cycle step.
proc eco_cell {type name x y inputs {output Y}} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_SL]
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

# A buffer or delay cell that also feeds a scan-only branch (directly or
# through buffers).
proc has_scan_branch {inst} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [scan_only $load]} {
      return 1
    }
  }
  return 0
}

# The load that a buffer's functional load stands for: past each plain
# buffer that drives exactly one load within 10 um of it, a repeater that
# only carried the value on, the load after it.
proc past_repeaters {iterm} {
  while {1} {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $iterm
    }
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return $iterm
    }
    set next [lindex $loads 0]
    lassign [$inst getLocation] x y
    lassign [[$next getInst] getLocation] next_x next_y
    if {[ord::dbu_to_microns [expr {abs($next_x - $x) + abs($next_y - $y)}]] > 10.0} {
      return $iterm
    }
    puts "repeater [$inst getName] passed to [[$next getInst] getName]/[[$next getMTerm] getName]"
    set iterm $next
  }
}

# Every functional load of a net moves to the changed value, the new cells
# of the change excepted, since they read the frozen one. The new driver is
# placed at the loads' centroid.
# A plain buffer that carries the value to functional loads and to a
# scan-only branch stays on the frozen value with the branch, and its
# functional loads move instead, each past the repeaters before it. In run
# C3 the base's wire1134 took request1_open of input 1 both to the
# allocator and through wire3151 to scan_out[21]; moving it put the changed
# value on the chain's output, and chain 21's flush failed. Moving the
# buffer and putting the branch back on the frozen value (run C4) left the
# changed value behind the buffer and two repeaters, 59 ps within 2 um, on
# the ECO's worst path at 1.0 GHz. Those cells stay in place, unloaded, as
# the base placement is frozen. A delay cell (HB) is a hold fix of the
# path after it, so it moves with its functional loads, and its scan
# branch goes back to the frozen value.
proc move_loads {old new} {
  set targets {}
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::eco_cells [[$iterm getInst] getName]]} {
      continue
    }
    if {[scan_only $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && [has_scan_branch $inst]} {
      if {[regexp {^BUF} $master]} {
        puts "buffer [$inst getName] kept on [$old getName] with its scan branch"
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal] && ![scan_only $load]} {
            lappend targets [past_repeaters $load]
          }
        }
        continue
      }
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [scan_only $load]} {
          $load disconnect
          $load connect $old
          puts "scan branch [[$load getInst] getName]/[[$load getMTerm] getName] kept on [$old getName]"
        }
      }
    }
    lappend targets $iterm
  }
  set moved 0
  set xs {}
  set ys {}
  foreach iterm $targets {
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    # A repeater passed by leaves its output net with no load. The router
    # stops on a pin that no guide visits (DRT-0222, load_slew1038/Y on the
    # first try), so the empty net goes, and the cell's output stays open.
    set loads 0
    foreach other [$from getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [$from getBTerms] eq ""} {
      foreach other [$from getITerms] {
        puts "output [[$other getInst] getName]/[[$other getMTerm] getName] left open"
        $other disconnect
      }
      odb::dbNet_destroy $from
    }
    incr moved
    lassign [$iterm getAvgXY] - load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  if {$moved == 0} {
    error "no load of [$old getName] moved"
  }
  set driver [[$new getFirstOutput] getInst]
  $driver setLocation [expr {[tcl::mathop::+ {*}$xs] / $moved}] [expr {[tcl::mathop::+ {*}$ys] / $moved}]
  puts "[$old getName]: $moved loads moved to [$new getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The flags
# Each is a new scan flop on the leaf of its input's hit0 register, just
# ahead of it in its chain.
set scan_added [dict create]
for {set i 0} {$i < 8} {incr i} {
  set hit0 [register $i hit0]
  lassign [location $hit0] x y
  set place($i) [list $x $y]
  set won_qn [new_net eco_input${i}_won_qn]
  set won_d [new_net eco_input${i}_won_d]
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

  foreach name {won hit0 hit0_open hit1 unicast0 unicast1 request0 request0_open request1_open} {
    set qn($i,$name) [pin_net [register $i $name] QN]
  }
}
set x [expr {[tcl::mathop::+ {*}[lmap i {0 1 2 3 4 5 6 7} {lindex $place($i) 0}]] / 8.0}]
set y [expr {[tcl::mathop::+ {*}[lmap i {0 1 2 3 4 5 6 7} {lindex $place($i) 1}]] / 8.0}]
set slot_start [eco_cell BUFx4 eco_slot_start $x $y \
  [list A [pin_net [$block findInst "u_allocator.slot_start\$_SDFF_PP0_"] QN]]]
set slot_end [eco_cell INVx1 eco_slot_end $x $y \
  [list A [pin_net [$block findInst "u_allocator.slot_end\$_SDFF_PP0_"] QN]]]

# Partial and favored
# An input is partial while its flag is set and its residual is not empty,
# and favored in an engine while it is flagged with a multicast candidacy
# there. The favored terms read only register outputs, so each is one gate.
for {set i 0} {$i < 8} {incr i} {
  lassign $place($i) x y
  set prefix eco_input$i
  for {set k 0} {$k < 8} {incr k} {
    set residual($k) [pin_net [register $i "residual\\\[$k\\\]"] QN]
  }
  set low [eco_cell AND4x1 ${prefix}_empty_low $x $y \
    [list A $residual(0) B $residual(1) C $residual(2) D $residual(3)]]
  set high [eco_cell AND4x1 ${prefix}_empty_high $x $y \
    [list A $residual(4) B $residual(5) C $residual(6) D $residual(7)]]
  set partial($i) [eco_cell AOI21x1 ${prefix}_partial $x $y [list A1 $low A2 $high B $qn($i,won)]]
  set unicast0($i) [eco_cell INVx1 ${prefix}_unicast0_set $x $y [list A $qn($i,unicast0)]]
  set unicast1($i) [eco_cell INVx1 ${prefix}_unicast1_set $x $y [list A $qn($i,unicast1)]]
  foreach engine {0 1} hit [list $qn($i,hit0_open) $qn($i,hit1)] {
    set unicast [eco_cell INVx1 ${prefix}_unicast${engine}_favored $x $y [list A $qn($i,unicast$engine)]]
    set inputs [list A $qn($i,won) B $hit C $unicast]
    set favored($engine,$i) [eco_cell NOR3x2 ${prefix}_favored$engine $x $y $inputs]
    set not_favored($engine,$i) [eco_cell OR3x1 ${prefix}_not_favored$engine $x $y $inputs]
  }
}

# Any favored
# The inputs sit in two groups, one at each end of the allocator. Each group
# ORs its own favored terms at its own centroid, in copies for its own masks
# and copies that drive the long wire to the other group's, one copy for
# each pair of inputs there, so that no copy drives more than 6 masks.
# Engine 0 has one more copy for each group's next-state fixes.
set order [lsort -real -index 1 [lmap i {0 1 2 3 4 5 6 7} {list $i [lindex $place($i) 0]}]]
set halves [list [lmap entry [lrange $order 0 3] {lindex $entry 0}] [lmap entry [lrange $order 4 7] {lindex $entry 0}]]
foreach half {0 1} {
  set members [lindex $halves $half]
  foreach i $members {
    set half_of($i) $half
  }
  set x [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $place($i) 0}]] / 4.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap i $members {lindex $place($i) 1}]] / 4.0}]
  foreach engine {0 1} {
    set inputs {}
    foreach pin {A B C D} i $members {
      lappend inputs $pin $favored($engine,$i)
    }
    set copies {own0 own1 other0 other1}
    if {$engine == 0} {
      lappend copies own_fix other_fix
    }
    foreach copy $copies {
      set any($engine,$half,$copy) [eco_cell OR4x2 eco_any_favored${engine}_${half}_$copy $x $y $inputs]
    }
  }
}

for {set i 0} {$i < 8} {incr i} {
  lassign $place($i) x y
  set prefix eco_input$i
  set own $half_of($i)
  set other [expr {1 - $own}]
  set pair [expr {[lsearch [lindex $halves $own] $i] / 2}]
  foreach engine {0 1} {
    set near($engine) $any($engine,$own,own$pair)
    set far($engine) $any($engine,$other,other$pair)
  }
  foreach key {win0 win1 pop} {
    set value($key) [tap $key,$i true]
    if {[llength $value($key)] == 2} {
      set value($key) [eco_cell INVx1 ${prefix}_$key $x $y [list A [lindex $value($key) 0]]]
    }
  }

  # Masks at the registers
  # ABC merged each engine's candidacy into its arbiter and the arbiter into
  # the logic after it. Some nets carry one input's candidacy or grant, but
  # that logic also reads the candidacy registers by other paths, so no set
  # of such nets can take the new function. The change therefore masks the
  # registers that the candidacy reads, and corrects the few other readers
  # of those registers. A partial head's unicast requests read as absent
  # (request0, request0_open, request1_open). An excluded input, one that
  # is not favored where another is, reads as unicast-taken in its engine
  # (unicast0, unicast1) and as having no unicast request there. request0
  # only decides whether engine 1 withholds an input, which no longer
  # matters while an input is favored in engine 1, so it then reads as
  # absent too. The loads see the registers' inverted outputs, so each mask
  # is built low-true, and each mask is placed among its loads.
  set masked [eco_cell AOI221x1 ${prefix}_unicast0 $x $y \
    [list A1 $near(0) A2 $not_favored(0,$i) B1 $far(0) B2 $not_favored(0,$i) C $unicast0($i)]]
  move_loads $qn($i,unicast0) $masked
  set masked [eco_cell AOI221x1 ${prefix}_unicast1 $x $y \
    [list A1 $near(1) A2 $not_favored(1,$i) B1 $far(1) B2 $not_favored(1,$i) C $unicast1($i)]]
  move_loads $qn($i,unicast1) $masked
  set open0 [eco_cell OR2x2 ${prefix}_request0_open_partial $x $y \
    [list A $qn($i,request0_open) B $partial($i)]]
  set masked [eco_cell AO221x1 ${prefix}_request0_open $x $y \
    [list A1 $near(0) A2 $not_favored(0,$i) B1 $far(0) B2 $not_favored(0,$i) C $open0]]
  move_loads $qn($i,request0_open) $masked
  set masked [eco_cell OR4x1 ${prefix}_request0 $x $y \
    [list A $qn($i,request0) B $partial($i) C $near(1) D $far(1)]]
  move_loads $qn($i,request0) $masked

  # Engine 1 withholds an input that engine 0 may take as a unicast while
  # engine 0's multicast candidacy counts, also when the mask hides it from
  # engine 0. Such an input's unicast request is cleared for engine 1.
  set hit0 [eco_cell INVx1 ${prefix}_hit0 $x $y [list A $qn($i,hit0)]]
  set withheld [eco_cell AND4x1 ${prefix}_withheld $x $y \
    [list A $not_favored(0,$i) B $hit0 C $qn($i,unicast0) D $slot_start]]
  set open1 [eco_cell OR2x2 ${prefix}_request1_open_partial $x $y \
    [list A $qn($i,request1_open) B $partial($i)]]
  set open1 [eco_cell AO221x1 ${prefix}_request1_open_withheld $x $y \
    [list A1 $near(0) A2 $withheld B1 $far(0) B2 $withheld C $open1]]
  set masked [eco_cell AO221x1 ${prefix}_request1_open $x $y \
    [list A1 $near(1) A2 $not_favored(1,$i) B1 $far(1) B2 $not_favored(1,$i) C $open1]]
  move_loads $qn($i,request1_open) $masked
  [[$open1 getFirstOutput] getInst] setLocation {*}[[[$masked getFirstOutput] getInst] getLocation]

  # unicast0 and unicast1 take their next state from unicast0, which reads
  # as set for an excluded input. Such an input cannot win in engine 0, so
  # its next state is the frozen unicast0 or an engine 1 unicast win.
  set near_fix $any(0,$own,own_fix)
  set far_fix $any(0,$other,other_fix)
  set keep0 [eco_cell AOI22x1 ${prefix}_keep0 $x $y \
    [list A1 $near_fix A2 $not_favored(0,$i) B1 $far_fix B2 $not_favored(0,$i)]]
  set drop0 [eco_cell INVx1 ${prefix}_drop0 $x $y [list A $keep0]]
  set unicast_next [eco_cell AO31x2 ${prefix}_unicast_next $x $y \
    [list A1 $value(win1) A2 $qn($i,hit1) A3 $slot_start B $unicast0($i)]]
  set reset [nearest rst $x $y]
  set drop_kept [eco_cell NOR3x1 ${prefix}_drop0_kept $x $y [list A $keep0 B $slot_end C $reset]]
  foreach {name selected} [list unicast0 $drop_kept unicast1 $drop0] {
    set flop [register $i $name]
    lassign [location $flop] flop_x flop_y
    set d [eco_cell AO22x1 ${prefix}_${name}_d $flop_x $flop_y \
      [list A1 $keep0 A2 [pin_net $flop D] B1 $selected B2 $unicast_next]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $d
  }

  # flag: set by a multicast win in either engine, cleared by the pop
  set hit1 [eco_cell INVx1 ${prefix}_hit1 $x $y [list A $qn($i,hit1)]]
  set no_win [eco_cell AOI22x1 ${prefix}_no_win $x $y \
    [list A1 $value(win0) A2 $hit0 B1 $value(win1) B2 $hit1]]
  set won [register $i won]
  eco_cell AOI211x1 ${prefix}_won_next $x $y \
    [list A1 $qn($i,won) A2 $no_win B $reset C $value(pop) Y [pin_net $won D]] {}
}

# BLOCK_REVISION reads 0x00010001: bit 0 of the read data is also set when
# the revision word is read.
set flop [$block findInst "u_axi_lite_slave.rdata_q\\\[0\\\]\$_DFFE_PP_"]
lassign [location $flop] x y
# A netlist whose base-word decode has no low-true net gets an inverter.
set read_base_n [lindex [lsearch -index 1 -inline $::eco_point(read_base) inverted] 0]
if {$read_base_n ne ""} {
  set read_base_n [find_net $read_base_n]
} else {
  set read_base [lindex [lsearch -index 1 -inline $::eco_point(read_base) true] 0]
  if {$read_base eq ""} {
    error "no net for the base words' address"
  }
  set read_base_n [eco_cell INVx1 eco_read_base_n $x $y [list A [find_net $read_base]]]
}
set revision_word [eco_cell NOR2x1 eco_revision_word $x $y \
  [list A $read_base_n B [nearest araddr3 $x $y]]]
set d [eco_cell AO31x2 eco_revision_bit $x $y \
  [list A1 [nearest read_accept $x $y] A2 $revision_word A3 [nearest araddr2 $x $y] B [pin_net $flop D]]]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $d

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

# hold on the global route's wires (flow/eider_xbar_eco/hold.tcl), within
# the ECO's budget of 300 added cells, five kept in reserve
estimate_parasitics -global_routing
global_route -start_incremental
set hold_cells [eco_hold_buffers [expr {295 - [dict size $::eco_cells]}]]
if {$hold_cells > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $level_dir/reports/6_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/reports/6_route_antenna.rpt]

set report [open $level_dir/reports/6_route.rpt w]
puts $report "$::env(DESIGN) allocator ECO on the base top's final database"
puts $report "cells added [dict size $::eco_cells], of which $hold_cells for hold"
puts $report "drc violations $violations"
puts $report "antenna violations $antennas"
close $report

if {$violations > 0} {
  write_db $level_dir/6_route_failed.odb
  error "$violations routing violations remain, see $level_dir/reports/6_route_drc.rpt"
}
write_db $level_dir/6_route.odb
