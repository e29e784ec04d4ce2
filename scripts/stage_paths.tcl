# The worst setup endpoints of one level's database at a stage, at the slow
# corner, with parasitics estimated from the global route where the database
# has one and from placement otherwise: DATABASE, PATHS_SDC and PATHS_OUT
# come from the environment, and flow/libraries.tcl reads the views as the
# flow does. Writes PATHS_OUT (scripts/path_list.tcl).
read_db $::env(DATABASE)
source flow/libraries.tcl
set mode func
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] path_list.tcl]
report_worst_slack -max -digits 1
write_path_list $::env(PATHS_OUT) 100
