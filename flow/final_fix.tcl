# The top's final stage reads the database of its hold fix on the routed
# wires (flow/eider_xbar/fix.tcl) in place of the detailed route's.
rename read_db read_db_default
proc read_db {path} {
  read_db_default [string map {6_route.odb 6_fix.odb} $path]
}

source flow/final.tcl
