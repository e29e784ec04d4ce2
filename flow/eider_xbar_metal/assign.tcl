set level_dir $::env(LEVEL_DIR)
set base_dir [file dirname $level_dir]/eider_xbar

read_db $base_dir/7_final.odb
source flow/eider_xbar_metal/common.tcl
source $level_dir/eco_points.tcl
set block [ord::get_db_block]

# candidacy roots
# The patch drives each candidacy's root from its request, in the root's
# polarity, and reads the base candidacy from the root's old driver. A root
# that only feeds a chain of repeaters is taken at the chain's end, beside
# the pick.
set inverted {0 0}
set extra_roots {}
for {set engine 0} {$engine < 2} {incr engine} {
  set bits 0
  for {set input 0} {$input < 8} {incr input} {
    set found [roots candidate$engine,$input]
    if {$found eq ""} {
      error "no root net for candidate$engine of input $input"
    }
    lassign [lindex $found 0] net polarity
    set root($engine,$input) [chain_end $net]
    if {$polarity eq "inverted"} {
      set bits [expr {$bits | (1 << $input)}]
    }
    foreach other [lrange $found 1 end] {
      lappend extra_roots [list $engine $input [[lindex $other 0] getName] [lindex $other 1] $polarity]
    }
  }
  lset inverted $engine $bits
}

puts [format "candidacies low-true at their roots: engine 0 %02x, engine 1 %02x, %d extra roots" \
  {*}$inverted [llength $extra_roots]]

# pool and mapping
set free [free_spares]
set inventory [open $level_dir/6_assign_pool.txt w]
dict for {kind cells} $free {
  if {$kind ne "FLOP"} {
    puts $inventory "$kind [llength $cells]"
  }
}
close $inventory
puts [exec python3 scripts/eco_spares.py $level_dir/6_assign_pool.txt \
  [format %02x [lindex $inverted 0]] [format %02x [lindex $inverted 1]] $level_dir/patch 2>@1]
set patch_ports {}
set patch_cells {}
source $level_dir/patch/patch.tcl

# flags
# Each input takes the free spare flop nearest its state registers. The edit
# stage may move a flag to another spare flop where timing gains.
set used {}
for {set input 0} {$input < 8} {incr input} {
  set anchor [centre [register $input hit0]]
  set best ""
  foreach flop [dict get $free FLOP] {
    if {$flop in $used} {
      continue
    }
    set length [distance [centre $flop] $anchor]
    if {$best eq "" || $length < $best_length} {
      set best $flop
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no free spare flop for input $input"
  }
  lappend used $best
  set flag($input) $best
}

# where each patch net already has pins
set known {}
# Inputs are read where their base net is driven, requests land at the
# loads of their roots, and flags at their flops.
foreach port $patch_ports {
  lassign $port name direction net
  set points {}
  if {[regexp {^(candidate|compete)([01])\[([0-7])\]$} $name -> kind engine input]} {
    if {$kind eq "candidate"} {
      lappend points [centre [[$root($engine,$input) getFirstOutput] getInst]]
    } else {
      foreach iterm [$root($engine,$input) getITerms] {
        if {[$iterm isInputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  } elseif {[regexp {^won_[dn]\[([0-7])\]$} $name -> input]} {
    lappend points [centre $flag($input)]
  } elseif {[regexp {^(hit0|hit0_open|hit1|unicast0|unicast1)_n\[([0-7])\]$} $name -> register input]} {
    lappend points [centre [register $input $register]]
  } elseif {$name eq "slot_start_n"} {
    lappend points [centre [allocator_register slot_start]]
  } elseif {[regexp {^(win0|win1|pop)\[([0-7])\]$} $name -> kind input]} {
    set key [expr {$kind eq "pop" ? "pop,$input" : "$kind,$input"}]
    lappend points [centre [[[find_net [lindex [lindex $::eco_point($key) 0] 0]] getFirstOutput] getInst]]
  } elseif {$name ne "rst"} {
    error "patch port $name has no base net"
  }
  dict set known $net $points
}

# assignment
# Cells that drive a request are placed first, then the rest in order of
# how far they are from one, each on the free spare of its family nearest
# the pins that its nets already have.
set driver_of {}
set cell_of {}
foreach cell $patch_cells {
  lassign $cell name kind pins
  foreach {pin net} $pins {
    if {$pin in {Y QN}} {
      dict set driver_of $net $name
    }
  }
  dict set cell_of $name $cell
}
set order {}
set frontier {}
foreach port $patch_ports {
  lassign $port name direction net
  if {[string match compete* $name] && [dict exists $driver_of $net]} {
    lappend frontier [dict get $driver_of $net]
  }
}
foreach port $patch_ports {
  lassign $port name direction net
  if {[string match won_d* $name] && [dict exists $driver_of $net]} {
    lappend frontier [dict get $driver_of $net]
  }
}
while {$frontier ne ""} {
  set next {}
  foreach name $frontier {
    if {$name in $order} {
      continue
    }
    lappend order $name
    foreach {pin net} [lindex [dict get $cell_of $name] 2] {
      if {$pin ni {Y QN} && [dict exists $driver_of $net]} {
        lappend next [dict get $driver_of $net]
      }
    }
  }
  set frontier $next
}
foreach cell $patch_cells {
  if {[lindex $cell 0] ni $order} {
    lappend order [lindex $cell 0]
  }
}

# cells that drive three or more pins go ahead of the rest, so that they
# find the large drives free
set fanout {}
foreach cell $patch_cells {
  foreach {pin net} [lindex $cell 2] {
    dict incr fanout $net
  }
}
foreach port $patch_ports {
  lassign $port name direction net
  dict incr fanout $net
}
set wide {}
set rest {}
foreach name $order {
  set loads 0
  foreach {pin net} [lindex [dict get $cell_of $name] 2] {
    if {$pin in {Y QN}} {
      set loads [expr {[dict get $fanout $net] - 1}]
    }
  }
  if {$loads >= 3} {
    lappend wide $name
  } else {
    lappend rest $name
  }
}
set order [concat $wide $rest]

# Each patch cell first gets a point of its own: the mean of the points of
# the pins on its nets, the base's fixed and the other patch cells' as they
# move, over a few rounds (a quadratic placement of the patch alone). Then
# each takes the free spare of its family nearest that point, with LVT
# costing 3 um and the small drive 1.5 um, since the request path is the loop's.
set points {}
foreach cell $patch_cells {
  dict set points [lindex $cell 0] {}
}
set all {}
dict for {net fixed} $known {
  set all [concat $all $fixed]
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set middle [mean $all]
foreach cell $patch_cells {
  dict set points [lindex $cell 0] $middle
}

# A cell that drives a request stands at the loads of its root, beside the
# pick, so that the long wire from the input is the base candidacy's and the
# favored OR reaches every request within the pick. The cell that drives a
# flag's D stands at its flop.
set pinned {}
foreach port $patch_ports {
  lassign $port name direction net
  if {[regexp {^(compete|won_d)} $name] && [dict exists $driver_of $net] && [dict get $known $net] ne ""} {
    dict set points [dict get $driver_of $net] [mean [dict get $known $net]]
    dict set pinned [dict get $driver_of $net] 1
  }
}
set members {}
foreach cell $patch_cells {
  foreach {pin net} [lindex $cell 2] {
    dict lappend members $net [lindex $cell 0]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach cell $patch_cells {
    lassign $cell name kind pins
    if {[dict exists $pinned $name]} {
      continue
    }
    set near {}
    foreach {pin net} $pins {
      if {[dict exists $known $net]} {
        set near [concat $near [dict get $known $net]]
      }
      foreach other [dict get $members $net] {
        if {$other ne $name} {
          lappend near [dict get $points $other]
        }
      }
    }
    if {$near ne ""} {
      dict set points $name [mean $near]
    }
  }
}

# A cell whose output has three or more loads, or a load over 10 um away,
# counts the small drive at 3 um.
set assignment {}
set dbu [expr {1.0 / [ord::dbu_to_microns 1]}]
foreach name $order {
  lassign [dict get $cell_of $name] - kind pins
  set target [dict get $points $name]
  set loads {}
  foreach {pin net} $pins {
    if {$pin ni {Y QN}} {
      continue
    }
    if {[dict exists $known $net]} {
      set loads [concat $loads [dict get $known $net]]
    }
    foreach other [dict get $members $net] {
      if {$other ne $name} {
        lappend loads [dict get $points $other]
      }
    }
  }
  set reach 0
  foreach point $loads {
    set reach [expr {max($reach, [distance $point $target])}]
  }
  set small_cost [expr {([llength $loads] >= 3 || $reach > 10 * $dbu) ? 3.0 : 1.5}]
  set best ""
  foreach spare [dict get $free $kind] {
    if {$spare in $used} {
      continue
    }
    set master [[$spare getMaster] getName]
    set cost [distance [centre $spare] $target]
    if {![string match *_SL $master]} {
      set cost [expr {$cost + 3.0 * $dbu}]
    }
    if {[regexp {xp[0-9]} $master] || [string match INVx1_* $master]} {
      set cost [expr {$cost + $small_cost * $dbu}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare of family $kind for $name"
  }
  lappend used $best
  dict set assignment $name [$best getName]
}

# the assignment, for the edit stage
set out [open $level_dir/6_assign.tcl w]
puts $out "# written by flow/eider_xbar_metal/assign.tcl from $base_dir/7_final.odb"
puts $out [list set assign_inverted $inverted]
for {set engine 0} {$engine < 2} {incr engine} {
  for {set input 0} {$input < 8} {incr input} {
    puts $out [list set assign_root($engine,$input) [$root($engine,$input) getName]]
  }
}
puts $out [list set assign_extra_roots $extra_roots]
for {set input 0} {$input < 8} {incr input} {
  puts $out [list set assign_flag($input) [$flag($input) getName]]
}
puts $out [list set assign_cells $assignment]
close $out

# report: spares used and left, by family and region
set report [open $level_dir/reports/6_assign.rpt w]
puts $report "$::env(DESIGN) metal-only change on $base_dir/7_final.odb"
puts $report [format "candidacies low-true at their roots: engine 0 %02x, engine 1 %02x" {*}$inverted]
puts $report "candidacies with more than one root: [llength $extra_roots]"
puts $report "patch cells [llength $patch_cells], flags 8"
set tally {}
foreach inst $used {
  dict incr tally "[region $inst] [expr {[string match SDFH* [[$inst getMaster] getName]] ? "FLOP" : [family [[$inst getMaster] getName]]}] used"
}
dict for {kind cells} $free {
  foreach inst $cells {
    if {$inst ni $used} {
      dict incr tally "[region $inst] $kind left"
    }
  }
}
foreach key [lsort [dict keys $tally]] {
  puts $report [format "%-12s %-6s %-5s %4d" {*}$key [dict get $tally $key]]
}
close $report
puts "assigned [dict size $assignment] gates and 8 flops"
