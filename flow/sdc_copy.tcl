# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the constraints without it. A grade
# file (constraints/LEVEL_1ghz.sdc) sources the level's constraints next to
# it; that source line is replaced by the file's text, so the copy stands
# alone. Any other source line is kept as it is.
proc constraint_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines {*}[constraint_lines [file join [file dirname $path] $name]]
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

proc copy_constraints_without_driving_cell {from to} {
  set channel [open $to w]
  puts $channel [join [constraint_lines $from] \n]
  close $channel
}
