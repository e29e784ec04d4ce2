# The crossbar's west edge, at 82.08 um, falls on an edge of the 0.57 um
# gcells, so with the grid at the die's corner the gcells of its scan pins lay
# wholly over the crossbar. The global router then dropped from M7 to those M4
# pins through the crossbar's M5 and M6 obstructions, since vias inside a
# gcell cost it no capacity, and the detailed router, held to those guides,
# left 6 shorts against the crossbar's M6 supply pins. The grid here starts
# half a gcell east of the corner, which puts those gcells half in the halo.
rename global_route global_route_default
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    global_route_default {*}$args
    return
  }
  global_route_default -grid_origin {285 0} {*}$args
  check_partition_pin_gcells
}

# Every partition pin's gcell must reach at least a quarter gcell beyond the
# partition, so that a via stack to the pin fits outside its obstructions.
proc check_partition_pin_gcells {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set margin [expr {([lindex $columns 1] - [lindex $columns 0]) / 4}]
  set failed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PARTITIONS)} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set column [expr {[lsearch -integer -sorted -bisect $columns $x]}]
      set row [expr {[lsearch -integer -sorted -bisect $rows $y]}]
      set x0 [lindex $columns $column]
      set x1 [expr {$column + 1 < [llength $columns] ? [lindex $columns $column+1] : [[$block getDieArea] xMax]}]
      set y0 [lindex $rows $row]
      set y1 [expr {$row + 1 < [llength $rows] ? [lindex $rows $row+1] : [[$block getDieArea] yMax]}]
      set outside [expr {max([$outline xMin] - $x0, $x1 - [$outline xMax],
                             [$outline yMin] - $y0, $y1 - [$outline yMax])}]
      if {$outside < $margin} {
        incr failed
        if {$failed <= 10} {
          puts "pin [$inst getName]/[[$iterm getMTerm] getName]: its gcell reaches [ord::dbu_to_microns $outside] um beyond the partition"
        }
      }
    }
  }
  if {$failed > 0} {
    error "$failed partition pins have gcells within the partition's obstructions"
  }
  puts "partition pin gcells: every gcell reaches a quarter gcell beyond its partition"
}
