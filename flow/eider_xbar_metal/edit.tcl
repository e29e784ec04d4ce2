set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set base_dir [file dirname $level_dir]/eider_xbar

read_db $base_dir/7_final.odb
source flow/libraries.tcl
source flow/eider_xbar_metal/common.tcl
source $level_dir/eco_points.tcl
set patch_ports {}
set patch_cells {}
source $level_dir/patch/patch.tcl
source $level_dir/6_assign.tcl
set block [ord::get_db_block]
set changed {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# Edits only: a pin leaves its net for another. dont_touch is cleared on the
# cells that the change uses, since odb refuses to reconnect them.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# global route of the changed nets only, on the top's layers and guides
# (flow/eider_xbar/grt.tcl), M8 in the range with no capacity
set_routing_layers -signal M2-M8 -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M8 1.0
source flow/eider_xbar/gcells.tcl
global_route -start_incremental

# the tie of every free spare, for a spare that the refinement below frees
set spare_tie {}
dict for {kind cells} [free_spares] {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        dict set spare_tie $inst [$iterm getNet]
        break
      }
    }
  }
}
set free_kinds [free_spares]

# cells of the change
foreach {name spare} $assign_cells {
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  set used($name) $inst
}

# patch nets
# Ports become base nets: a request drives its candidacy's root, and the
# root's old driver gives the patch the base candidacy on a net of its own.
# Grants, pops and the reset are read from the nearest net of their own
# function, registers from QN, and the flags from their spare flops.
set port_key {}
foreach port $patch_ports {
  lassign $port name direction net
  if {[regexp {^candidate([01])\[([0-7])\]$} $name -> engine input]} {
    set root [find_net $assign_root($engine,$input)]
    set base [new_net eco_candidate${engine}_$input]
    move_pin [$root getFirstOutput] $base
    set patch_net($net) $base
  } elseif {[regexp {^compete([01])\[([0-7])\]$} $name -> engine input]} {
    set patch_net($net) [find_net $assign_root($engine,$input)]
  } elseif {[regexp {^won_d\[([0-7])\]$} $name -> input]} {
    set flag [find_inst $assign_flag($input)]
    set patch_net($net) [new_net eco_won${input}_d]
    move_pin [$flag findITerm D] $patch_net($net)
  } elseif {[regexp {^won_n\[([0-7])\]$} $name -> input]} {
    set flag [find_inst $assign_flag($input)]
    set qn [$flag findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      move_pin $qn [new_net eco_won${input}_n]
    }
    set patch_net($net) [$qn getNet]
  } elseif {[regexp {^(hit0|hit0_open|hit1|unicast0|unicast1)_n\[([0-7])\]$} $name -> register input]} {
    set patch_net($net) [register_qn $input $register]
  } elseif {$name eq "slot_start_n"} {
    set patch_net($net) [[[allocator_register slot_start] findITerm QN] getNet]
  } elseif {[regexp {^(win[01]|pop)\[([0-7])\]$} $name -> kind input]} {
    dict set port_key $net $kind,$input
  } elseif {$name eq "rst"} {
    dict set port_key $net rst
  } else {
    error "patch port $name has no base net"
  }
}

# extra roots of a candidacy take their loads from the root that the patch drives
foreach extra $assign_extra_roots {
  lassign $extra engine input name polarity root_polarity
  if {$polarity ne $root_polarity} {
    error "candidate$engine of input $input has roots of both polarities"
  }
  set root [find_net $assign_root($engine,$input)]
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal]} {
      move_pin $iterm $root
    }
  }
}

foreach cell $patch_cells {
  lassign $cell name kind pins
  set inst $used($name)
  foreach {pin net} $pins {
    if {[dict exists $port_key $net]} {
      set target [nearest [dict get $port_key $net] [centre $inst]]
    } else {
      if {![info exists patch_net($net)]} {
        set patch_net($net) [new_net eco_$net]
      }
      set target $patch_net($net)
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    move_pin $iterm $target
  }
}

# revision
# Each bit whose value the change flips moves from one tie to the other.
proc revision {path} {
  set in [open $path]
  set text [read $in]
  close $in
  if {![regexp {BLOCK_REVISION = 32'h([0-9a-fA-F_]+);} $text -> value]} {
    error "no BLOCK_REVISION in $path"
  }
  return [expr {"0x[string map {_ {}} $value]"}]
}
set flipped [expr {[revision rtl/eider_pkg.sv] ^ [revision build/eco/rtl/eider_pkg.sv]}]
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($flipped >> $bit) & 1)} {
    continue
  }
  set prefix [string map {[ \\[ ] \\]} "u_axi_lite_slave.u_revision.g_bit\[$bit\]"]
  set high [[find_inst $prefix.u_high] findITerm H]
  set low [[find_inst $prefix.u_low] findITerm L]
  foreach {from to} [list $low $high $high $low] {
    if {[$from getNet] ne "NULL" && [llength [[$from getNet] getITerms]] > 1} {
      set value [$from getNet]
      [$from getInst] setDoNotTouch 0
      [$to getInst] setDoNotTouch 0
      $from disconnect
      if {[$to getNet] ne "NULL"} {
        dict set changed [[$to getNet] getName] [$to getNet]
        $to disconnect
      }
      move_pin $to $value
      break
    }
  }
}

# timing-driven refinement
# Timing is judged on the base's extracted wires (its 7_final.spef), with
# only the changed nets estimated from placement, at 1.5 times the signal
# wire resistance and 1.3 times the capacitance of setRC.tcl. On run C8's
# routed metal-only revision those factors put the slack through each of
# the 16 requests within 9 ps of the extracted figure, where the plain
# estimate read up to 77 ps high, and placement parasitics on every net
# put the clock's latency up to 80 ps off.
# The score is the worst setup slack at SS and the sum of negative slacks
# over all endpoints, under the build's constraints (1.0 GHz). A patch cell
# or flag on the path to one of the 60 worst failing endpoints, worst
# first, moves to a free spare of its family within 40 um, or trades places
# with another patch cell of its family within 40 um, where the worst slack
# rises by more than 0.5 ps, or stays and the sum rises by more than 1 ps.
# A freed spare goes back to its tie.
set slow [sta::find_scene slow]
# A flop keeps its own QN net, which also runs its chain, so a flag moves
# its D and the patch's loads, which are spares. The chain's own loads on
# that net (the next SI, or a hold cell before it) stay: run C7 moved two
# scan-link hold cells with a flag and broke chain 21.
proc move_cell {from to} {
  if {[string match SDFH* [[$from getMaster] getName]]} {
    set d [[$from findITerm D] getNet]
    [$to findITerm D] disconnect
    [$to findITerm D] connect $d
    [$from findITerm D] disconnect
    [$from findITerm D] connect [dict get $::spare_tie $from]
    set target [[$to findITerm QN] getNet]
    foreach iterm [[[$from findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
          && [string match spare_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    return
  }
  foreach iterm [$from getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set other [$to findITerm $pin]
    if {[$other getNet] ne "NULL"} {
      $other disconnect
    }
    if {$net ne "NULL"} {
      $iterm disconnect
      $other connect $net
    }
    if {[$iterm isInputSignal]} {
      $iterm connect [dict get $::spare_tie $from]
    }
  }
}

# Two patch cells of one family trade their nets pin by pin.
proc swap_cells {a b} {
  set nets {}
  foreach inst [list $a $b] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        dict set nets [$inst getName],[[$iterm getMTerm] getName] [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
    }
  }
  foreach {inst other} [list $a $b $b $a] {
    foreach iterm [$inst getITerms] {
      set key [$other getName],[[$iterm getMTerm] getName]
      if {[$iterm getSigType] eq "SIGNAL" && [dict exists $nets $key] && [dict get $nets $key] ne "NULL"} {
        $iterm connect [dict get $nets $key]
      }
    }
  }
}

set active {}
foreach {name spare} $assign_cells {
  dict set active [find_inst $spare] [family [[[find_inst $spare] getMaster] getName]]
}
for {set input 0} {$input < 8} {incr input} {
  dict set active [find_inst $assign_flag($input)] FLOP
}
foreach inst [dict keys $active] {
  $inst setDoNotTouch 0
}
set dbu [expr {1.0 / [ord::dbu_to_microns 1]}]

# Only paths through the change miss at 1.0 GHz, since the base top keeps
# over 100 ps at every endpoint there.
# The sum is taken over the failing endpoints' paths, since the tool's
# running total of negative slack drifted from a full update by over
# 500 ps in a trial of this refinement, while the worst slack held.
proc score {} {
  set slow [sta::find_scene slow]
  set sum 0.0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  return [list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] $sum]
}
# the patch cells and flags on the paths to the worst 60 endpoints under 0,
# worst first, or on the worst path when none misses
proc failing_cells {} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 60 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= 0.0 && $cells ne ""} {
      break
    }
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin ne "NULL" && [dict exists $::active [$pin getInst]] && [$pin getInst] ni $cells} {
        lappend cells [$pin getInst]
      }
    }
  }
  return $cells
}
proc better {new old} {
  lassign $new low sum
  lassign $old old_low old_sum
  return [expr {$low > $old_low + 0.5 || ($low >= $old_low && $sum > $old_sum + 1.0)}]
}

# the hybrid parasitics
proc sta_net {net} {
  set found [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  if {$found eq ""} {
    set found [get_nets -quiet [$net getName]]
  }
  if {$found eq ""} {
    error "no timing net for [$net getName]"
  }
  return $found
}
proc estimate_nets {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        est::estimate_parasitic_net [sta_net [$iterm getNet]]
      }
    }
  }
}
estimate_parasitics -placement
read_spef -corner slow $base_dir/7_final.spef
set in [open $platform/setRC.tcl]
set rc [read $in]
close $in
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc -> wire_r wire_c]} {
  error "no signal wire RC in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {1.5 * $wire_r}] -capacitance [expr {1.3 * $wire_c}]
foreach net [dict values $changed] {
  est::estimate_parasitic_net [sta_net $net]
}
sta::delays_invalid
set current [score]
puts [format "refinement: lowest %.1f ps, sum %.1f ps on the base's wires with the changed nets estimated" {*}$current]

set moves 0
set swaps 0
set tries 0
set start [clock seconds]
for {set round 0} {$round < 80} {incr round} {
  set on_path [failing_cells]
  set gained 0
  foreach inst $on_path {
    set kind [dict get $active $inst]
    set candidates {}
    foreach other [dict get $free_kinds $kind] {
      if {![dict exists $active $other] && [dict exists $spare_tie $other]} {
        set length [distance [centre $other] [centre $inst]]
        if {$length <= 40 * $dbu} {
          lappend candidates [list $length move $other]
        }
      }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 15]
    if {$kind ne "FLOP"} {
      set partners {}
      dict for {other other_kind} $active {
        if {$other ne $inst && $other_kind eq $kind} {
          set length [distance [centre $other] [centre $inst]]
          if {$length <= 40 * $dbu} {
            lappend partners [list $length swap $other]
          }
        }
      }
      set candidates [concat $candidates [lrange [lsort -real -index 0 $partners] 0 7]]
    }
    foreach entry $candidates {
      lassign $entry length how other
      incr tries
      if {$how eq "move"} {
        $other setDoNotTouch 0
        move_cell $inst $other
      } else {
        swap_cells $inst $other
      }
      estimate_nets [list $inst $other]
      set trial [score]
      if {$tries % 25 == 0} {
        puts [format "  %d trials in %d s" $tries [expr {[clock seconds] - $start}]]
      }
      if {[better $trial $current]} {
        puts [format "  %s %s %s: %.1f / %.1f to %.1f / %.1f ps" $how [$inst getName] [$other getName] \
          {*}$current {*}$trial]
        set current $trial
        if {$how eq "move"} {
          dict unset active $inst
          dict set active $other $kind
          foreach {name spare} $assign_cells {
            if {$spare eq [$inst getName]} {
              dict set assign_cells $name [$other getName]
            }
          }
          for {set flag 0} {$flag < 8} {incr flag} {
            if {$assign_flag($flag) eq [$inst getName]} {
              set assign_flag($flag) [$other getName]
            }
          }
          incr moves
        } else {
          set renamed {}
          foreach {name spare} $assign_cells {
            if {$spare eq [$inst getName]} {
              lappend renamed $name [$other getName]
            } elseif {$spare eq [$other getName]} {
              lappend renamed $name [$inst getName]
            } else {
              lappend renamed $name $spare
            }
          }
          set assign_cells $renamed
          incr swaps
        }
        foreach iterm [concat [$inst getITerms] [$other getITerms]] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"
              && [[$iterm getMTerm] getName] ni {CLK SE}} {
            dict set changed [[$iterm getNet] getName] [$iterm getNet]
          }
        }
        set gained 1
        break
      }
      if {$how eq "move"} {
        move_cell $other $inst
        $other setDoNotTouch 1
      } else {
        swap_cells $inst $other
      }
      estimate_nets [list $inst $other]
    }
    if {$gained} {
      break
    }
  }
  if {!$gained} {
    break
  }
}
set incremental $current
sta::delays_invalid
set current [score]
puts [format "refinement: %d moves, %d trades in %d trials and %d s; lowest %.1f ps, sum %.1f ps (%.1f / %.1f incrementally)" \
  $moves $swaps $tries [expr {[clock seconds] - $start}] {*}$current {*}$incremental]
source $platform/setRC.tcl

# changed nets lose their wires and are routed again
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $level_dir/reports/6_edit_congestion.rpt

set out [open $level_dir/6_edit_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out

write_db $level_dir/6_edit.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/6_edit.v

# the changed netlist against the resynthesized RTL: every register's next
# state, output and macro input on random states. The check pairs registers
# by name, so its copy of the netlist gives each flag's spare flop the name
# of its register in the RTL.
set in [open $level_dir/1_synth_flat.v]
set reference [read $in]
close $in
set in [open $level_dir/6_edit.v]
set netlist [read $in]
close $in
for {set input 0} {$input < 8} {incr input} {
  set prefix "\\u_allocator.g_input\[$input\].u_input.won\$"
  set start [string first $prefix $reference]
  if {$start < 0} {
    error "no flag register of input $input in $level_dir/1_synth_flat.v"
  }
  regexp {^\S+} [string range $reference $start [expr {$start + 200}]] register
  set count [regsub " $assign_flag($input) \\(" $netlist " [string map {\\ \\\\ & \\&} $register] (" netlist]
  if {$count != 1} {
    error "flag $assign_flag($input) of input $input found $count times in $level_dir/6_edit.v"
  }
}
set out [open $level_dir/6_edit_check.v w]
puts -nonewline $out $netlist
close $out
puts [exec python3 scripts/eco_points.py check $level_dir/6_edit_check.v $level_dir/1_synth_flat.v \
  $platform/lib/NLDM {*}$::env(MACRO_LIBS) 2>@1]

# timing at the global route, for judging the mapped change
source flow/stage_report.tcl
estimate_parasitics -global_routing
report_stage 6_edit "spares wired, changed nets globally routed"
sta::redirect_file_begin $level_dir/reports/6_edit_paths.rpt
report_checks -path_delay max -scenes slow -through [get_nets eco_*] -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -through [get_nets eco_*] -group_path_count 10 -digits 1
sta::redirect_file_end
puts "[llength [dict keys $changed]] nets changed"
