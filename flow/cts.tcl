set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

set_thread_count 4

read_db $level_dir/4_place.odb
source flow/libraries.tcl
source flow/stage_report.tcl

set mode flow
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, more than any of its
# layers. The tree runs on M4 and above, so it is estimated on M5 (19).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use [get_lib_cells SDFH*]

set block [ord::get_db_block]
set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(SYNTH_VT) 0]]
set tree_buffer BUFx12f_ASAP7_75t_$primary

# port buffers
# A port that switches must meet a buffer or a register, never logic, as
# rst_n (the raw reset gates) and a chain's last flop shared with logic did.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell ne "" && ![$master isSequential] && ![get_property $cell is_buffer]
        && ![string match TIE* [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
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
puts "$count ports given a buffer"

# SRAM clock pins
# The tree builder puts macros on one tree with no regard to the registers
# that they talk to. Their clock pins are taken off the net here and get a
# tree of their own, timed against the register tree, once that is built.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(PARTITIONS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set sinks {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend sinks $other
      }
    }
    if {$sinks eq ""} {
      continue
    }
    lappend held [list $iterm $net]
    $iterm disconnect
  }
}
puts "[llength $held] macro clock pins held off the tree"

clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# stray leaf sinks
# The tree builder can hang a register on a leaf far from it. Where
# CLOCK_LEAF_REACH is set, a register further than that from its leaf buffer
# (Manhattan, in um) moves to the nearest leaf buffer of the same tree. Clock
# gates stay, since they carry a branch of their own.
if {[info exists ::env(CLOCK_LEAF_REACH)] && $::env(CLOCK_LEAF_REACH) ne ""} {
  set reach [ord::microns_to_dbu $::env(CLOCK_LEAF_REACH)]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend leaves $tree [list $net $x $y]
      }
    }
  }
  set moved 0
  dict for {tree list} $leaves {
    foreach leaf $list {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
          continue
        }
        set best $net
        set best_distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        foreach other $list {
          lassign $other other_net other_x other_y
          set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {$distance < $best_distance} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best ne $net} {
          puts "stray sink [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
  }
  puts "$moved stray leaf sinks moved"
}

# The held pins get a small tree of their own, fed from the clock port's net:
# a buffer at each memory, one for every group of memories within 80 um
# along the row, and a root between the groups. Delay buffers then go in at
# the root until the memories are clocked no later than MACRO_CLOCK_LEAD
# ahead of the registers' mean arrival at the slow corner. The registers near
# the memories sit behind clock gates, so no branch of the register tree
# runs by them early enough to feed them.
proc place_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

if {$held ne ""} {
  set source [lindex $held 0 1]
  set pins [dict create]
  foreach entry $held {
    dict lappend pins [[lindex $entry 0] getInst] [lindex $entry 0]
  }
  set order {}
  dict for {inst iterms} $pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    lappend order [list $x $y $iterms]
  }
  set order [lsort -integer -index 0 $order]
  set groups {}
  set group {}
  foreach memory $order {
    if {$group ne "" && [lindex $memory 0] - [lindex $group 0 0] > 80000} {
      lappend groups $group
      set group {}
    }
    lappend group $memory
  }
  lappend groups $group

  set xs [lmap memory $order {lindex $memory 0}]
  set ys [lmap memory $order {lindex $memory 1}]
  set root [place_buffer clkbuf_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $source]
  set index 0
  set count 0
  foreach group $groups {
    set gx [lmap memory $group {lindex $memory 0}]
    set gy [lmap memory $group {lindex $memory 1}]
    set branch [place_buffer clkbuf_macros_group_$index [expr {[tcl::mathop::+ {*}$gx] / [llength $gx]}] \
      [expr {[tcl::mathop::+ {*}$gy] / [llength $gy]}] $root]
    foreach memory $group {
      lassign $memory x y iterms
      set leaf [place_buffer clkbuf_macros_leaf_$count $x $y $branch]
      foreach iterm $iterms {
        $iterm connect $leaf
      }
      incr count
    }
    incr index
  }

  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $::env(MACRO_CLOCK_LEAD)}]
  set input [get_pins clkbuf_macros/A]
  lassign [[[$block findInst clkbuf_macros] findITerm A] getAvgXY] found x y
  set delays 0
  while 1 {
    set memories {}
    foreach entry $held {
      lappend memories [get_property [get_pins [[lindex $entry 0] getName]] arrival_max_rise]
    }
    if {[tcl::mathop::+ {*}$memories] / [llength $memories] >= $target - 5 || $delays == 20} {
      break
    }
    insert_buffer -buffer_cell $tree_buffer -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_macros_delay -net_name clknet_macros_delay
    estimate_parasitics -placement
    incr delays
  }
  puts [format "macro clock target %.1f ps, %d delay buffers, arrival %.1f to %.1f ps" $target $delays \
    [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]

  # clock entry buffer
  # The clock pin's net feeds the register tree and the memory tree, so in
  # the top's flat timing the wire from the top's leaf to both roots lay
  # outside the common clock path of a register-to-memory path, and its
  # derate read 7 ps less hold at FF than the partition alone (run C5,
  # u_ingress3 write data). One buffer at the pin makes that wire common.
  set entry_net [get_nets [$source getName]]
  set entry_loads [get_pins -of_objects $entry_net -filter "direction==input"]
  set port_bterm [lindex [$source getBTerms] 0]
  if {$port_bterm ne "" && $port_bterm ne "NULL"} {
    set box [[lindex [$port_bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $tree_buffer -net $entry_net -load_pins $entry_loads \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name clkbuf_entry -net_name clknet_entry
    foreach net [$block getNets] {
      if {[string match clknet_entry* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    puts "clock entry buffer at [$port_bterm getName] drives [llength $entry_loads] roots"
  } else {
    error "the memory tree's source net [$source getName] has no clock port"
  }
}

# clock balance
# Each pair in CLOCK_BALANCE names a clock and the clock that it is balanced
# to, at the registers of the second that exchange paths with the first. The
# first clock's tree gets delay buffers after its port until its mean arrival
# reaches theirs at the slow corner.
set balance [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : ""}]
foreach pair $balance {
  lassign [split $pair :] follower leader
  estimate_parasitics -placement
  # A search, or a timing query, frees the paths of the one before, so the
  # register names are taken first and their arrivals after.
  set points {}
  foreach {from to} [list $follower $leader $leader $follower] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 10000 -endpoint_path_count 1] {
      lappend points [get_full_name [get_property $path [expr {$to eq $leader ? "endpoint" : "startpoint"}]]]
    }
  }
  set leading {}
  foreach point [lsort -unique $points] {
    set pin [get_pins -quiet $point]
    if {$pin eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      lappend leading [get_property $clock_pin arrival_max_rise]
    }
  }
  if {$leading eq ""} {
    error "$follower and $leader exchange no register paths to balance at"
  }
  set target [expr {[tcl::mathop::+ {*}$leading] / [llength $leading]}]
  set port [lindex [get_property [get_clocks $follower] sources] 0]
  set following [all_registers -clock $follower -clock_pins]
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set delays 0
  while 1 {
    set arrivals [lmap pin $following {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= $target - 5 || $delays == 40} {
      break
    }
    insert_buffer -buffer_cell $tree_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name clkbuf_${follower}_delay -net_name clknet_${follower}_delay
    estimate_parasitics -placement
    incr delays
  }
  puts [format "%s balanced to %s: target %.1f ps, mean %.1f ps, %d delay buffers" \
    $follower $leader $target $mean $delays]
}

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 5_cts_built "clock tree built, before repair, slow corner with placement parasitics"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold repair may use the HB delay cells, which the platform's *xp* pattern
# bars. Hold is repaired at both corners with a margin for flat timing.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
puts "hold buffers [rsz::hold_buffer_count]"

# At the top the tree builder puts the clock's first buffers next to its pin,
# over the crossbar, further from a free row than the legalizer looks by
# default.
detailed_placement -max_displacement {60 60}
check_placement -verbose

write_db $level_dir/5_cts.odb

estimate_parasitics -placement
report_stage 5_cts "clock tree and repair, placement parasitics"
report_cts -out_file $level_dir/reports/5_cts_tree.rpt
