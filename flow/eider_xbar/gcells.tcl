# The crossbar's west edge, at 82.08 um, falls on an edge of the 0.57 um
# gcells, so the gcells of its scan pins lie wholly over the crossbar. The
# global router takes a pin to its gcell from M7 there, through the crossbar's
# M5 and M6 obstructions, since vias inside a gcell cost it no capacity, and
# the detailed router, held to those guides, left 6 shorts against the
# crossbar's M6 supply pins. After each global route, every guide of such a
# net in that gcell column is copied one gcell out of the partition, which
# gives the detailed router a drop outside it and an M4 run into the pin.
# (The router's -grid_origin only shifts the guides it writes, not its grid.)
rename global_route global_route_default
proc global_route {args} {
  global_route_default {*}$args
  if {"-start_incremental" ni $args} {
    copy_partition_pin_guides
  }
}

# guides of partition pins' nets that lie wholly inside the partition on a
# layer that it obstructs, as {net layer_name box direction}
proc partition_pin_guides_inside {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(PARTITIONS)} {
      continue
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {$layer ni $obstructed || [$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]
            || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
          continue
        }
        # out through the nearest edge
        set distances [list \
          [expr {[$box xMin] - [$outline xMin]}] west \
          [expr {[$outline xMax] - [$box xMax]}] east \
          [expr {[$box yMin] - [$outline yMin]}] south \
          [expr {[$outline yMax] - [$box yMax]}] north]
        set direction [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        lappend found [list $net $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $direction]
      }
    }
  }
  return $found
}

proc shifted_box {box direction} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  switch $direction {
    west { return [list [expr {$x0 - $width}] $y0 [expr {$x1 - $width}] $y1] }
    east { return [list [expr {$x0 + $width}] $y0 [expr {$x1 + $width}] $y1] }
    south { return [list $x0 [expr {$y0 - $height}] $x1 [expr {$y1 - $height}]] }
    north { return [list $x0 [expr {$y0 + $height}] $x1 [expr {$y1 + $height}]] }
  }
}

proc has_guide {net layer box} {
  foreach guide [$net getGuides] {
    set other [$guide getBox]
    if {[[$guide getLayer] getName] eq $layer
        && [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] eq $box} {
      return 1
    }
  }
  return 0
}

proc copy_partition_pin_guides {} {
  set tech [[ord::get_db] getTech]
  set copied 0
  set nets {}
  foreach entry [partition_pin_guides_inside] {
    lassign $entry net layer box direction
    lassign $box x0 y0 x1 y1
    # every guide of the net in the same column (west, east) or row
    foreach guide [$net getGuides] {
      set other [$guide getBox]
      if {$direction in {west east}} {
        set same [expr {[$other xMin] == $x0 && [$other xMax] == $x1}]
      } else {
        set same [expr {[$other yMin] == $y0 && [$other yMax] == $y1}]
      }
      if {!$same} {
        continue
      }
      set layer_name [[$guide getLayer] getName]
      set target [shifted_box [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] $direction]
      if {[has_guide $net $layer_name $target]} {
        continue
      }
      set rect [odb::Rect]
      $rect init {*}$target
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0
      incr copied
    }
    dict set nets [$net getName] 1
  }
  puts "partition pin guides: $copied copied out of the partitions for [dict size $nets] nets"
  check_partition_pin_guides
}

# Every guide inside a partition's obstructions must have its copy outside.
proc check_partition_pin_guides {} {
  set failed 0
  foreach entry [partition_pin_guides_inside] {
    lassign $entry net layer box direction
    if {![has_guide $net $layer [shifted_box $box $direction]]} {
      incr failed
      if {$failed <= 10} {
        puts "net [$net getName]: $layer guide at $box inside a partition, with no copy $direction of it"
      }
    }
  }
  if {$failed > 0} {
    error "$failed guides of partition pins' nets lie inside the partitions' obstructions"
  }
}
