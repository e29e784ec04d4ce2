set db [ord::get_db]
set ingress [$db findMaster ingress]
set crossbar [$db findMaster crossbar]
set ingress_width [ord::dbu_to_microns [$ingress getWidth]]
set ingress_height [ord::dbu_to_microns [$ingress getHeight]]
set crossbar_width [ord::dbu_to_microns [$crossbar getWidth]]
set crossbar_height [ord::dbu_to_microns [$crossbar getHeight]]
set channel $::env(CHANNEL_WIDTH)
set edge $::env(EDGE_MARGIN)
set gap $::env(ROW_GAP)
lassign $::env(MACRO_HALO) halo_x halo_y

# outline
# The south row holds the four ingress partitions and the north row the
# crossbar, with the spine between them. Partition corners stay on multiples of
# 0.432 um across and 2.16 um up, where sites, rows and M4 and M5 tracks of both
# levels coincide. The core stops two sites short of the side edges, so that no
# rail reaches the die edge and becomes a supply pin.
# Below the ingress row a strip of rows holds the buffers and hold cells of
# the port paths, right under the pins that they serve. With the ingress row
# on the core's edge these cells could only go to the channels, and their
# wires ran along the 2.16 um under the partitions, which overflowed global
# routing there by 10,555 tracks (runs/).
set port_strip 6.48
set width [expr {2 * $edge + 4 * $ingress_width + 3 * $channel}]
set spine_bottom [expr {$port_strip + $ingress_height}]
set crossbar_y [expr {2.16 * round(($spine_bottom + $::env(SPINE_HEIGHT)) / 2.16)}]
set spine_top $crossbar_y
set height [expr {$crossbar_y + $crossbar_height + $gap}]
set crossbar_x [expr {($width - $crossbar_width) / 2}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0.108 1.08 [expr {$width - 0.108}] [expr {$height - $gap}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $ingress} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_ingress0 u_ingress1 u_ingress2 u_ingress3}} {
  error "unexpected ingress partitions: $partitions"
}
foreach name $partitions n {0 1 2 3} {
  place_macro -macro_name $name -orientation R0 \
    -location [list [expr {$edge + $n * ($ingress_width + $channel)}] $port_strip]
}
place_macro -macro_name u_crossbar -orientation R0 -location [list $crossbar_x $crossbar_y]

# port pins, south edge
# Each pin lies directly below the ingress pin that it feeds, which puts the
# pin groups in the neighbor's order.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {[rt]x_*} $name]} {
    continue
  }
  set x ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $ingress} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {$x eq ""} {
    error "port $name does not reach an ingress partition directly"
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}

# AXI4-Lite, north edge beside the crossbar, above the slave
set axi [list aclk aresetn]
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend axi [$bterm getName]
  }
}
set axi [concat [lrange $axi 0 1] [lsort -dictionary [lrange $axi 2 end]]]
place_edge_pins $axi M5 north $edge [expr {$crossbar_x - $halo_x}]

# Core clock and reset enter at the centre line on M7, which crosses the
# crossbar, and drop to the spine centre.
set centre [expr {$width / 2}]
place_pin -pin_name clk -layer M7 -location [list $centre $height] -pin_size {0.032 0.256} \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [expr {$centre + 1.28}] $height] \
  -pin_size {0.032 0.256} -force_to_die_boundary

# scan, west edge at the spine
set scan [list scan_en test_mode]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan M4 west [expr {$spine_bottom + $halo_y}] [expr {$spine_top - $halo_y}]

# allocator fence
# The allocator stands in a fence at the spine centre, between the grant pins
# of the four partitions and the crossbar's selection pins. Only its registers
# keep their names in the flat netlist, so its logic is found as the cone that
# feeds them, up to any other register, macro or port. The room left inside
# the fence is kept for the spare cells and the patched allocator step.
set allocator {}
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_allocator.* [$inst getName]]} {
    dict set allocator $inst 1
    lappend frontier $inst
  }
}
while {$frontier ne ""} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && ![dict exists $allocator $source]
            && ![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
          dict set allocator $source 1
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}

# The fence fills the spine's full height at the centre, so the spine's
# selection registers, left outside it, were placed up to 115 um from the
# crossbar's selection pins above it and drove them through a small inverter
# at over 320 ps of slew. They join the fence with the cells that drive those
# pins.
foreach inst [$block getInsts] {
  if {[string match spine_sel_* [$inst getName]]} {
    dict set allocator $inst 1
  }
}
foreach iterm [[$block findInst u_crossbar] getITerms] {
  if {![string match sel_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict set allocator [$driver getInst] 1
    }
  }
}

# Flops are counted at the size of the scan flops that replace them later in
# this stage.
set area 0
foreach inst [dict keys $allocator] {
  set master [$inst getMaster]
  if {$::env(SCAN_CHAINS) ne ""
      && [regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set fence_height [expr {$spine_top - $spine_bottom - 2 * $halo_y}]
set fence_width [expr {$area / $::env(ALLOCATOR_DENSITY) / $fence_height}]
set region [odb::dbRegion_create $block allocator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$centre - $fence_width / 2}]] \
  [ord::microns_to_dbu [expr {$spine_bottom + $halo_y}]] \
  [ord::microns_to_dbu [expr {$centre + $fence_width / 2}]] \
  [ord::microns_to_dbu [expr {$spine_top - $halo_y}]]
set group [odb::dbGroup_create $region allocator]
foreach inst [dict keys $allocator] {
  $group addInst $inst
}
puts [format "allocator fence %.1f x %.1f um for %d cells, %.0f um2" \
  $fence_width $fence_height [dict size $allocator] $area]

# spare cells
# A metal-only change needs gates and flops already placed where the change
# lands, so a mix of them is spread over the allocator fence on a grid of
# about square cells, every kind evenly along it. Left to global placement,
# they piled up at the fence's west edge. They are held FIRM, so that
# placement and the tree stage keep them where they stand.
set fence_x [expr {$centre - $fence_width / 2}]
set fence_y [expr {$spine_bottom + $halo_y}]
set spares {
  NAND2xp5_ASAP7_75t_R 24
  NOR2xp33_ASAP7_75t_R 24
  INVx1_ASAP7_75t_R 16
  AO22x1_ASAP7_75t_R 16
  OAI21xp5_ASAP7_75t_R 16
  BUFx2_ASAP7_75t_L 8
  DFFHQNx1_ASAP7_75t_L 16
}
set total [tcl::mathop::+ {*}[dict values $spares]]
set order {}
foreach {name number} $spares {
  for {set i 0} {$i < $number} {incr i} {
    lappend order [list [expr {($i + 0.5) / $number}] $name]
  }
}
set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
set grid_rows [expr {max(1, round(sqrt($total * $fence_height / $fence_width)))}]
set grid_columns [expr {int(ceil(double($total) / $grid_rows))}]

# Each spare gets a tie cell of its own beside it. The ties are RVT because
# placement gives every load of the LVT tie its own tie cell wherever global
# placement puts it, which the fence would push outside.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_width [$tie_master getWidth]
set rows [$block getRows]
set count 0
foreach name $order {
  set master [$db findMaster $name]
  set x [ord::microns_to_dbu [expr {$fence_x + ($count % $grid_columns + 0.5) * $fence_width / $grid_columns}]]
  set y [ord::microns_to_dbu [expr {$fence_y + ($count / $grid_columns + 0.5) * $fence_height / $grid_rows}]]
  set found ""
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found $row
    }
  }
  if {$found eq ""} {
    error "no row under spare cell $count"
  }
  set origin [$found getOrigin]
  set site [[$found getSite] getWidth]
  set x [expr {[lindex $origin 0] + ($x - [lindex $origin 0]) / $site * $site}]
  set y [lindex $origin 1]

  set inst [odb::dbInst_create $block $master spare_$count]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$count]
  set net [odb::dbNet_create $block spare_low_$count]
  [$tie findITerm L] connect $net
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  foreach cell [list $tie $inst] left [list [expr {$x - $tie_width}] $x] {
    $cell setOrient [$found getOrient]
    $cell setLocation $left $y
    $cell setPlacementStatus FIRM
  }
  incr count
}
puts [format "spare cells %d on a grid of %d by %d over the allocator fence" $count $grid_columns $grid_rows]
