# loop clusters and the revision ties, moved beside the cells they serve
# Global placement has put every cell in the fence. Each input's cluster goes
# to the centroid of that input's state registers, each pick's cluster to the
# centroid of the pick's cells, and the revision ties beside the read data
# registers. The legalizer then spreads them.
set block [ord::get_db_block]

proc centroid {insts} {
  if {$insts eq ""} {
    error "no cells to place spares beside"
  }
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Names keep the netlist's escapes (g_input\[0\]), which are dropped here, so
# that a prefix reads as in the RTL.
proc matching {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# Clusters stand side by side in x, 4.5 um apart, centred on the anchor.
proc move_clusters {clusters anchor} {
  lassign $anchor x y
  set pitch [ord::microns_to_dbu 4.5]
  set i 0
  foreach cluster $clusters {
    set left [expr {int($x + ($i - ([llength $clusters] - 1) / 2.0) * $pitch - $pitch / 3)}]
    set cursor $left
    set row_y [expr {int($y)}]
    foreach inst $cluster {
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $left + $pitch * 0.8} {
        set cursor $left
        set row_y [expr {$row_y + [[$inst getMaster] getHeight]}]
      }
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width}]
    }
    incr i
  }
}

proc cluster_cells {prefix} {
  set block [ord::get_db_block]
  set clusters {}
  for {set k 0} {[set net [$block findNet ${prefix}_low$k]] ne "NULL"} {incr k} {
    set cells [list [$block findInst ${prefix}_tiehi$k]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
    lappend clusters $cells
  }
  if {$clusters eq ""} {
    error "no spare clusters named $prefix"
  }
  return $clusters
}

for {set input 0} {$input < 8} {incr input} {
  set registers {}
  foreach name {hit0 hit0_open hit1 unicast0 unicast1 free0 free1 residual\[0\] residual\[7\]} {
    set registers [concat $registers [matching "u_allocator.g_input\[$input\].u_input.$name\$"]]
  }
  set anchor [centroid $registers]
  move_clusters [cluster_cells spare_input$input] $anchor
  puts [format "spare clusters of input %d at (%.1f, %.1f) um, beside %d registers" $input \
    [expr {[lindex $anchor 0] * [ord::dbu_to_microns 1]}] [expr {[lindex $anchor 1] * [ord::dbu_to_microns 1]}] [llength $registers]]
}

# the picks keep their hierarchy through synthesis
for {set engine 0} {$engine < 2} {incr engine} {
  set pick [matching "u_allocator.u_arbiter$engine/"]
  set anchor [centroid $pick]
  move_clusters [cluster_cells spare_pick$engine] $anchor
  puts [format "spare clusters of pick %d at (%.1f, %.1f) um, beside its %d cells" $engine \
    [expr {[lindex $anchor 0] * [ord::dbu_to_microns 1]}] [expr {[lindex $anchor 1] * [ord::dbu_to_microns 1]}] [llength $pick]]
}

# Gates and ties of the pool are dont_touch from here on, once the power
# grid's global connection has reached them (odb refuses to connect a
# dont_touch cell). Flops are left free, because the tree builder stops at a
# dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# revision ties, dont_touch so that no repair folds them
set ties [matching "u_axi_lite_slave.u_revision."]
if {[llength $ties] != 64} {
  error "[llength $ties] revision tie cells, not 64"
}
foreach inst $ties {
  $inst setDoNotTouch 1
}
move_clusters [list $ties] [centroid [matching "u_axi_lite_slave.rdata_q"]]
