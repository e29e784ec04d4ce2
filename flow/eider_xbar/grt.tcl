# The top's repair buffers can land over the partitions, further from a free
# row than the legalizer looks by default (DPL-0036), as the tree's root
# buffers do, so legalization here looks 60 um around.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  detailed_placement_default -max_displacement {60 60} {*}$args
}

# The global router blocks its top layer over any macro whose obstructions
# reach the layer below, so with the partitions obstructed up to M6 it gave
# M7 no capacity over them, and clk and rst_n went round the crossbar. The
# layer above the top joins the signal range here with no capacity, which
# keeps M7 open over the partitions and routes nothing on the layer above.
rename set_routing_layers set_routing_layers_default
proc set_routing_layers {args} {
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set above [[$tech findRoutingLayer [expr {[$top getRoutingLevel] + 1}]] getName]
  set index [expr {[lsearch -exact $args -signal] + 1}]
  lset args $index [lindex [split [lindex $args $index] -] 0]-$above
  set_routing_layers_default {*}$args
  set_global_routing_layer_adjustment $above 1.0
}

source flow/grt.tcl
