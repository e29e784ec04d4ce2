# The final stage of a level with a hold fix on the routed wires
# (flow/fix.tcl) reads that stage's database in place of the detailed route's.
rename read_db read_db_default
proc read_db {path} {
  read_db_default [string map {6_route.odb 6_fix.odb} $path]
}

source flow/final.tcl
