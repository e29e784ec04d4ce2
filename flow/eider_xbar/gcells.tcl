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

# No guide of a net that reaches a partition pin may lie wholly inside the
# partition on a layer that the partition obstructs.
proc check_partition_pin_gcells {} {
  set block [ord::get_db_block]
  set failed 0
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
        if {[[$guide getLayer] getName] in $obstructed
            && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
            && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          incr failed
          if {$failed <= 10} {
            puts "net [$net getName] to [$inst getName]/[[$iterm getMTerm] getName]:\
              [[$guide getLayer] getName] guide inside the partition"
          }
        }
      }
    }
  }
  if {$failed > 0} {
    error "$failed guides of partition pins' nets lie inside the partitions' obstructions"
  }
  puts "partition pins: no guide lies inside a partition's obstructions"
}
