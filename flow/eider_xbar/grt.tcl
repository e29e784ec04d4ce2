# The top's repair buffers can land over the partitions, further from a free
# row than the legalizer looks by default (DPL-0036), as the tree's root
# buffers do, so legalization here looks 60 um around.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  detailed_placement_default -max_displacement {60 60} {*}$args
}
source flow/grt.tcl
