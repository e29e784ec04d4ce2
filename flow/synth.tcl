yosys -import

set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner liberty, the first vt gives the flops
set vts $::env(SYNTH_VT)
set seq_libs {}
set comb_libs {}
foreach vt $vts {
  lappend seq_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    lappend comb_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
set macro_libs {}
foreach macro $::env(SYNTH_MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty -lib {*}$seq_libs {*}$comb_libs {*}$macro_libs

# rtl
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# slang gives each black-box instance the module's local parameters and
# genvars, which netlist readers reject, so they are removed
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

synth -top $top -noabc

# Name every flop after the register bit it holds, so that equivalence can
# pair registers by name through flattening and layout.
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
opt

# Flops are kit cells from here on and logic is still generic, which gives
# the breakdown by instance.
set stat_libs {}
foreach lib [concat $seq_libs $comb_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
file mkdir $out/reports
tee -q -o $out/reports/synth_hierarchy.txt stat -top $top {*}$stat_libs

# logic, mapped for minimum delay
flatten
opt -purge
setundef -zero

# ABC gets no driving cell, so it leaves the fanout of flops unbuffered.
# Buffering it here, blind to placement, added 600 to 2,000 cells and lost
# slack once placed, and repair_design buffers those nets better.
set constraints [open $out/abc.constr w]
puts $constraints "set_load 3.898"
close $constraints

# The flow's delay script is used without a target: sized down to the
# period on wire-free estimates, the partitions lost 60 to 115 ps once placed.
set map_libs {}
foreach lib $comb_libs {
  lappend map_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$map_libs {*}$dont_use -constr $out/abc.constr

# OpenROAD reads the assigns that flattening leaves on output ports, so no
# buffers are inserted for them.
splitnets
opt_clean -purge
set primary [string map {SLVT SL LVT L RVT R} [lindex $vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L

check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_libs

# summary
set report [open $out/1_synth.stat w]
puts $report "$top, SS corner, mapped for minimum delay with $vts"
puts $report ""

set total 0
foreach tag {L R SL} {
  set vt_cells($tag) [scan [tee -q -s result.string select -count t:*_ASAP7_75t_$tag] %d]
  incr total $vt_cells($tag)
}
set flops [scan [tee -q -s result.string select -count t:DFF*] %d]
set buffers [scan [tee -q -s result.string select -count t:BUF* t:INV*] %d]
set macros [scan [tee -q -s result.string select -count t:fake*] %d]
set stat [open $out/reports/synth_stat.txt]
# a hierarchy ends with the area of the whole top
set text [read $stat]
if {![regexp {Chip area for top module[^:]*: ([0-9.]+)} $text -> area]} {
  regexp {Chip area[^:]*: ([0-9.]+)} $text -> area
}
close $stat
puts $report [format "%-24s %8d" "kit cells" $total]
puts $report [format "%-24s %8d" "  flops" $flops]
puts $report [format "%-24s %8d" "  buffers and inverters" $buffers]
puts $report [format "%-24s %8d" "planned" $::env(SYNTH_PLANNED_CELLS)]
puts $report [format "%-24s %8d" "macros" $macros]
puts $report [format "%-24s %8.1f" "area um2 with macros" $area]
foreach tag {L R SL} name {LVT RVT SLVT} {
  puts $report [format "%-24s %8d %6.1f%%" $name $vt_cells($tag) [expr {100.0 * $vt_cells($tag) / max($total, 1)}]]
}
puts $report ""

# By instance below the top, from the stat before mapping. Elaboration
# gives every instance a module of its own, named module$top.instance.sub.
# The last column shares the mapped logic out in proportion to the generic
# gates.
set stat [open $out/reports/synth_hierarchy.txt]
set lines [split [read $stat] "\n"]
close $stat
set paths {}
foreach line $lines {
  if {[regexp "^=== \[^\$\]+\\\$$top\\.(.+) ===\$" $line -> path]} {
    lappend paths $path
  }
}

# A generate block has no module, so an instance is listed by its full path
# down to the first module.
set instances {}
foreach line $lines {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    if {$name eq "design hierarchy"} {
      break
    }
    set holder $top
    set module $top
    set path ""
    if {[regexp "^(\[^\$\]+)\\\$$top\\.(.+)\$" $name -> module path]} {
      set holder ""
      foreach part [split $path .] {
        set holder [string trimleft $holder.$part .]
        if {$holder in $paths} {
          break
        }
      }
    }
    if {![dict exists $instances $holder]} {
      dict set instances $holder [list $module 0 0]
    }
    if {$holder eq $path} {
      dict set instances $holder [lreplace [dict get $instances $holder] 0 0 $module]
    }
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> cells type]} {
    lassign [dict get $instances $holder] module holder_flops gates
    if {[string match DFF* $type]} {
      incr holder_flops $cells
    } elseif {[string match {$_*} $type]} {
      incr gates $cells
    }
    dict set instances $holder [list $module $holder_flops $gates]
  }
}
set all_gates 0
dict for {holder fields} $instances {
  incr all_gates [lindex $fields 2]
}
set logic_per_gate [expr {double($total - $flops) / max($all_gates, 1)}]
puts $report [format "%-24s %-20s %7s %9s %9s" instance module flops "generic" "cells est"]
foreach holder [lsort -dictionary [dict keys $instances]] {
  lassign [dict get $instances $holder] module holder_flops gates
  if {$holder eq $top} {
    set holder (own)
  }
  set estimate [expr {round($holder_flops + $gates * $logic_per_gate)}]
  puts $report [format "%-24s %-20s %7d %9d %9d" $holder $module $holder_flops $gates $estimate]
}
close $report

# written aside and renamed, so that a reader never sees half a netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.partial
file rename -force $out/1_synth.v.partial $out/1_synth.v
