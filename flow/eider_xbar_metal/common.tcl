# Names keep the netlist's escapes (g_input\[0\]), which are dropped here, so
# that a name reads as in the RTL.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# a register of the allocator's input, by its RTL name
proc register {input name} {
  set block [ord::get_db_block]
  foreach suffix {_SDFF_PP0_ _SDFF_PP1_ _DFF_P_ _DFFE_PP_ _SDFFE_PP0P_ _SDFFCE_PN0P_} {
    set inst [$block findInst [string map {[ \\[ ] \\]} "u_allocator.g_input\[$input\].u_input.$name"]\$$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no register $name of input $input"
}

# a register of the allocator's own
proc allocator_register {name} {
  set block [ord::get_db_block]
  foreach suffix {_SDFF_PP0_ _SDFF_PP1_ _DFF_P_ _DFFE_PP_} {
    set inst [$block findInst "u_allocator.$name\$$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no register $name of the allocator"
}

proc register_qn {input name} {
  set net [[[register $input $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name of input $input drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc family {master} {
  if {![regexp {^(.*?)x(p?[0-9].*)_ASAP7_75t_[A-Z]+$} $master -> family]} {
    error "no family for $master"
  }
  return $family
}

# A net matched to a function is a root unless a buffer or inverter drives
# it from another net of the same function.
proc roots {key} {
  set names {}
  foreach point $::eco_point($key) {
    lappend names [plain [lindex $point 0]]
  }
  set result {}
  foreach point $::eco_point($key) {
    lassign $point name polarity
    set driver [[find_net $name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set copy 0
    if {[regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
              && [plain [[$iterm getNet] getName]] in $names} {
          set copy 1
        }
      }
    }
    if {!$copy} {
      lappend result [list [find_net $name] $polarity]
    }
  }
  return $result
}

# the net of a function, true and driven by a cell, whose driver is nearest
# the point
proc nearest {key point} {
  set best ""
  foreach entry $::eco_point($key) {
    lassign $entry name polarity
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$polarity ne "true" || $driver eq "NULL"} {
      continue
    }
    set length [distance [centre [$driver getInst]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no true net for $key"
  }
  return $best
}

# free spares by family: gates with an open output and every input on a
# tie, flops with D on a tie
proc free_spares {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name] || [string match TIE* $master]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          set open 0
        }
      } elseif {$net eq "NULL" || ![regexp {^spare_.*_low[0-9]+$} [$net getName]]} {
        set open 0
      }
    }
    if {$open} {
      if {[string match SDFH* $master]} {
        dict lappend free FLOP $inst
      } else {
        dict lappend free [family $master] $inst
      }
    }
  }
  return $free
}

# spare's region, from its name (spare_input3_17 is in input3)
proc region {inst} {
  regexp {^spare_(.*)_[0-9]+$} [$inst getName] -> region
  return $region
}

# A net that feeds one buffer alone is followed through it, so that a
# candidacy is cut after the repeaters that carry it to its pick.
proc chain_end {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}
