# Rows end at the partitions' halo, so the last row under or over a partition
# has a rail on the halo's edge. The partitions' grid blocks the core grid's
# straps over the same halo, so no strap could reach that rail: the VSS rail
# on the edge of the row under the crossbar was fed only at its ends, over
# 320 um of M2 (183 mV, 26.2% of the supply, at sign-off), and the rail over
# the ingress row read up to 11.8 mV. The straps here stop at half the halo,
# which leaves room for the via to the edge rail and 0.48 um to the partition.
lassign $::env(MACRO_HALO) halo_x halo_y
set ::env(MACRO_HALO) [list $halo_x [expr {$halo_y / 2}]]

source flow/pdn.tcl
