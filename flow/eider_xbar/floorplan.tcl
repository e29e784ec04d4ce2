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

# spare pool
# Each family is drawn in four bins, SLVT and LVT at a small and a larger
# drive, in turn. Loop clusters go to the inputs' state registers and the
# picks once placement has found them (flow/eider_xbar/spares.tcl), the fence
# grid and the spine spares stay where they are put here. A cluster of about
# eight spares shares one TIEHI and one TIELO.
set spare_drives {
  INV {INVx1 INVx2} NAND2 {NAND2xp5 NAND2x1} NOR2 {NOR2xp33 NOR2x1}
  NAND3 {NAND3xp33 NAND3x1} NOR3 {NOR3xp33 NOR3x1} NAND4 {NAND4xp25 NAND4xp75}
  NOR4 {NOR4xp25 NOR4xp75} AOI21 {AOI21xp5 AOI21x1} OAI21 {OAI21xp5 OAI21x1}
  AOI22 {AOI22xp5 AOI22x1} OAI22 {OAI22xp5 OAI22x1} AO21 {AO21x1 AO21x2}
  AO22 {AO22x1 AO22x2} OA21 {OA21x2 OA21x2} OR2 {OR2x2 OR2x4} BUF {BUFx2 BUFx4}
  HB {HB1xp67 HB2xp67}
}
set spare_recipes {
  input {NAND2 7 OAI21 5 INV 6 NAND4 4 NOR2 4 AOI21 2 AOI22 2 NOR3 2}
  pick {OAI21 12 NAND4 4 NAND2 4 INV 4 NOR2 2 AOI21 2}
  fence {INV 4 NAND2 4 NOR2 4 NAND3 4 NOR4 2 OAI22 2 AOI21 2 OAI21 4 BUF 4 HB 4}
  spine {INV 4 NAND2 4 NOR2 4 AOI21 2 OAI21 2 BUF 4 HB 2}
}
set spare_flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set spare_flops_per_input 2
set spare_cluster_size 8

proc spare_masters {recipe} {
  set db [ord::get_db]
  set masters {}
  foreach {family count} $recipe {
    lassign [dict get $::spare_drives $family] small large
    for {set i 0} {$i < $count} {incr i} {
      set vt [lindex {SL L SL L} [expr {$i % 4}]]
      set cell [lindex [list $small $small $large $large] [expr {$i % 4}]]
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        error "no spare master ${cell}_ASAP7_75t_$vt"
      }
      lappend masters $master
    }
  }
  return $masters
}

proc master_area {masters} {
  set area 0
  foreach master $masters {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set fence_pool [expr {8 * [master_area [spare_masters [dict get $spare_recipes input]]]
  + 2 * [master_area [spare_masters [dict get $spare_recipes pick]]]
  + [master_area [spare_masters [dict get $spare_recipes fence]]]
  + 8 * $spare_flops_per_input * [master_area [list [$db findMaster SDFHx1_ASAP7_75t_L]]]}]

# allocator fence
# Flops are counted at the size of the scan flops that replace them later in
# this stage. The fence also holds the loop clusters and the fence grid of
# the spare pool at the same density.
set area 0
foreach inst [dict keys $allocator] {
  set master [$inst getMaster]
  if {$::env(SCAN_CHAINS) ne ""
      && [regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set allocator_area $area
set area [expr {$area + $fence_pool}]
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
puts [format "allocator fence %.1f x %.1f um for %d cells, %.0f um2 and %.1f um2 of spares" \
  $fence_width $fence_height [dict size $allocator] $allocator_area $fence_pool]

# spare cells
# A spare gate has every input on its cluster's TIELO and its output open, and
# a spare flop its D there and its clock on clk, so that it is a sink of the
# tree and a link of a chain.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set spare_count 0
set spare_cells {}

proc spare_clusters {region index masters} {
  set block [ord::get_db_block]
  set clusters {}
  for {set first 0} {$first < [llength $masters]} {incr first $::spare_cluster_size} {
    set number [llength $clusters]
    set prefix spare_${region}${index}
    set high [odb::dbInst_create $block $::tie_high ${prefix}_tiehi$number]
    set low [odb::dbInst_create $block $::tie_low ${prefix}_tielo$number]
    set high_net [odb::dbNet_create $block ${prefix}_high$number]
    set low_net [odb::dbNet_create $block ${prefix}_low$number]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    set cluster [list $high $low]
    foreach master [lrange $masters $first [expr {$first + $::spare_cluster_size - 1}]] {
      set inst [odb::dbInst_create $block $master ${prefix}_$::spare_count]
      incr ::spare_count
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$master eq $::spare_flop_master && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $::clock_net
        } else {
          [$inst findITerm [$mterm getName]] connect $low_net
        }
      }
      lappend cluster $inst
    }
    lappend clusters $cluster
  }
  return $clusters
}

# A cluster is laid in a block of abutting cells about 4 um wide from its
# corner at (x, y), held FIRM.
proc place_cluster {cells x y} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set row_height 0
  set left [ord::microns_to_dbu $x]
  set bottom [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu 4.0]
  set cursor $left
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $reach} {
      set cursor $left
      set bottom [expr {$bottom + [[$inst getMaster] getHeight]}]
    }
    set found ""
    foreach row $rows {
      set box [$row getBBox]
      if {$bottom >= [$box yMin] && $bottom < [$box yMax] && $cursor >= [$box xMin] && $cursor < [$box xMax]} {
        set found $row
      }
    }
    if {$found eq ""} {
      error "no row under spare cell [$inst getName]"
    }
    set origin [$found getOrigin]
    set site [[$found getSite] getWidth]
    set cursor [expr {[lindex $origin 0] + ($cursor - [lindex $origin 0] + $site - 1) / $site * $site}]
    $inst setOrient [$found getOrient]
    $inst setLocation $cursor [lindex $origin 1]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
  }
}

# loop clusters, inside the fence until placement moves them
for {set input 0} {$input < 8} {incr input} {
  set masters [spare_masters [dict get $spare_recipes input]]
  for {set i 0} {$i < $spare_flops_per_input} {incr i} {
    lappend masters $spare_flop_master
  }
  foreach cluster [spare_clusters input $input $masters] {
    foreach inst $cluster {
      $group addInst $inst
      lappend spare_cells $inst
    }
  }
}
for {set engine 0} {$engine < 2} {incr engine} {
  foreach cluster [spare_clusters pick $engine [spare_masters [dict get $spare_recipes pick]]] {
    foreach inst $cluster {
      $group addInst $inst
      lappend spare_cells $inst
    }
  }
}

# fence grid and spine spares
# Clusters of the fence grid are spread along the fence's middle row band,
# and those of the spine stand in a column beside each end of the fence.
set fence_x [expr {$centre - $fence_width / 2}]
set fence_y [expr {$spine_bottom + $halo_y}]
set grid {}
set clusters [spare_clusters fence "" [spare_masters [dict get $spare_recipes fence]]]
set step [expr {$fence_width / [llength $clusters]}]
set i 0
foreach cluster $clusters {
  set y [expr {$fence_y + ($i % 2 ? 0.25 : 0.6) * $fence_height}]
  place_cluster $cluster [expr {$fence_x + ($i + 0.5) * $step - 2.0}] $y
  foreach inst $cluster {
    $group addInst $inst
    lappend grid $inst
  }
  incr i
}
foreach side {west east} x [list [expr {$fence_x - 5.0}] [expr {$fence_x + $fence_width + 1.0}]] {
  set clusters [spare_clusters spine_$side "" [spare_masters [dict get $spare_recipes spine]]]
  set i 0
  foreach cluster $clusters {
    place_cluster $cluster $x [expr {$fence_y + ($i + 0.5) * $fence_height / [llength $clusters] - 1.0}]
    set grid [concat $grid $cluster]
    incr i
  }
}

set pool [concat $spare_cells $grid]
puts [format "spare pool: %d cells, %.1f um2, of which %d in loop clusters placed after global placement" \
  [llength $pool] [master_area [lmap inst $pool {$inst getMaster}]] [llength $spare_cells]]
