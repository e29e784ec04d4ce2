set level $::env(LEVEL)
set placed $::env(PLACED)
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# design
if {[file extension $placed] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
  read_def $placed
} else {
  read_db $placed
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# targets of the specification's limits file
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
# Sign-off counts cells, taps and macros over the core. The outline was sized
# for the synthesized netlist, and placement repair adds a few points to it.
if {$level ne "eider_xbar"} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / [$core area]}]
  set target $::env(TARGET_UTILIZATION)
  result [expr {$utilization >= $target - 1.5 && $utilization <= $target + 6}] utilization \
    [format "%.1f%% against a start of %s%%" $utilization $target]
}

# keep-outs
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] outside the core"
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells in macro halos or outside the core [lrange $intruders 0 2]"

# pin sides and layers
set sides {}
switch $level {
  ingress {
    lappend sides {rx_* tx_*} south
    lappend sides {cell_* eg_* req_* gnt_* port_enable* ev_* clk rst_n} north
    lappend sides {scan_* test_mode} west
  }
  crossbar {
    lappend sides {in_* eg_* sel_* readout* clk rst_n} south
    lappend sides {scan_* test_mode} west
  }
  eider_xbar {
    lappend sides {rx_* tx_*} south
    lappend sides {s_axi_* aclk aresetn clk rst_n} north
    lappend sides {scan_* test_mode} west
  }
}
set misplaced {}
set high {}
set unplaced {}
set edge_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend high "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high "$name on [$layer getName]"
  }
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  dict set edge_of $name [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  set expected ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name on the $edge edge"
  }
}
result [expr {[llength $unplaced] == 0}] "placed pins" \
  "[llength $unplaced] ports without a pin [lrange $unplaced 0 2]"
result [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 2]"
result [expr {[llength $high] == 0}] "pin layers" \
  "signal pins up to $top_layer, supply pins on $top_supply_layer [lrange $high 0 2]"

# routing layers in the flow's settings
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "routing layer" \
  "flow routes to $::env(MAX_ROUTING_LAYER), limit $top_layer"
result [expr {$::env(PDN_PIN_LAYER) eq $top_supply_layer}] "supply layer" \
  "flow's supply pins on $::env(PDN_PIN_LAYER), limit $top_supply_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "grid layers" "supply shapes above $top_layer on [lsort -unique $high]"

# neighbor's pin order
# Group g from the west interleaves the receive pins of port g with the
# transmit pins of port 7-g bit by bit, then parity, valid, sop and credit
# pairs. An ingress partition holds two groups in local numbering.
if {$level in {ingress eider_xbar}} {
  set groups [expr {$level eq "ingress" ? 2 : 8}]
  set expected {}
  for {set g 0} {$g < $groups} {incr g} {
    set mirror [expr {$level eq "ingress" ? $g : 7 - $g}]
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend expected "rx_data\[[expr {64 * $g + $bit}]\]" "tx_data\[[expr {64 * $mirror + $bit}]\]"
    }
    for {set lane 0} {$lane < 4} {incr lane} {
      lappend expected "rx_par\[[expr {4 * $g + $lane}]\]" "tx_par\[[expr {4 * $mirror + $lane}]\]"
    }
    foreach pair {valid sop credit} {
      lappend expected "rx_$pair\[$g\]" "tx_$pair\[$mirror\]"
    }
  }
  set south {}
  dict for {name where} $edge_of {
    if {[lindex $where 0] eq "south" && [string match {[rt]x_*} $name]} {
      lappend south [list $name [lindex $where 1]]
    }
  }
  set order {}
  foreach pin [lsort -integer -index 1 $south] {
    lappend order [lindex $pin 0]
  }
  set first ""
  for {set i 0} {$i < [llength $expected]} {incr i} {
    if {[lindex $order $i] ne [lindex $expected $i]} {
      set first "position $i holds [lindex $order $i], expected [lindex $expected $i]"
      break
    }
  }
  result [expr {$first eq ""}] "neighbor's order" \
    "[llength $order] south pins in order [expr {$first eq "" ? "" : "from $first"}]"
}

# macro orientation and placement
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
switch $level {
  ingress {
    set ok [expr {[llength $macros] == 2}]
    set detail "[llength $macros] cell buffers"
    foreach inst $macros {
      lassign [macro_box $inst] x0 y0 x1 y1
      regexp {g_port\\?\[([01])\\?\]} [$inst getName] -> port
      if {$port == 0} {
        set good [expr {[$inst getOrient] eq "MY" && $x0 == [$die xMin]}]
        set want "MY at the west edge"
      } else {
        set good [expr {[$inst getOrient] eq "R0" && $x1 == [$die xMax]}]
        set want "R0 at the east edge"
      }
      set good [expr {$good && $y1 == [$core yMax]}]
      if {!$good} {
        set ok 0
        append detail ", port $port buffer is [$inst getOrient] at [um $x0] [um $y0], want $want\
          reaching the core's north edge"
      }
    }
    result $ok "macro placement" $detail
  }
  crossbar {
    set ok [expr {[llength $macros] == 16}]
    set detail "[llength $macros] output buffers"
    set column_width [expr {[$die dx] / 8}]
    foreach inst $macros {
      lassign [macro_box $inst] x0 y0 x1 y1
      if {![regexp {u_output([0-7])\.u_plane([01])\.} [$inst getName] -> output plane]} {
        set ok 0
        append detail ", [$inst getName] unnamed"
        continue
      }
      set column [expr {7 - $output}]
      set inside [expr {$x0 >= $column * $column_width && $x1 <= ($column + 1) * $column_width}]
      set orientation [expr {$plane == 0 ? "MY" : "R0"}]
      set west [expr {($x0 + $x1) / 2 < ($column + 0.5) * $column_width}]
      if {!$inside || [$inst getOrient] ne $orientation || $west != ($plane == 0)
          || $y1 != [$core yMax]} {
        set ok 0
        append detail ", output $output plane $plane is [$inst getOrient] at [um $x0] [um $y0]"
      }
    }
    result $ok "macro placement" $detail
  }
  eider_xbar {
    set ok 1
    set detail "partitions"
    set previous ""
    foreach n {0 1 2 3} {
      set inst [$block findInst u_ingress$n]
      if {$inst eq "NULL"} {
        set ok 0
        append detail ", u_ingress$n missing"
        continue
      }
      lassign [macro_box $inst] x0 y0 x1 y1
      if {[$inst getOrient] ne "R0" || ($previous ne "" && $x0 <= $previous)} {
        set ok 0
        append detail ", u_ingress$n is [$inst getOrient] at [um $x0]"
      }
      if {$previous ne "" && $x0 - $previous > [ord::microns_to_dbu 12.0]} {
        set ok 0
        append detail ", channel west of u_ingress$n is [um [expr {$x0 - $previous}]] um"
      }
      set previous $x1
      set row_top $y1
    }
    set inst [$block findInst u_crossbar]
    lassign [macro_box $inst] x0 y0 x1 y1
    set offset [um [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    if {[$inst getOrient] ne "R0" || abs($offset) > 1 || $y0 <= $row_top} {
      set ok 0
      append detail ", u_crossbar is [$inst getOrient] at [um $x0] [um $y0], $offset um off centre"
    }
    result $ok "macro placement" $detail
    set clock [dict get $edge_of clk]
    set offset [um [expr {[lindex $clock 1] - ([$die xMin] + [$die xMax]) / 2}]]
    result [expr {abs($offset) < 2}] "clock pin" "clk is $offset um from the centre line"
  }
}

if {$failures > 0} {
  puts "$failures items failed"
  exit 1
}
