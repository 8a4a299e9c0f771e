source $::env(FLOW_SCRIPTS)/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# GLOBAL ROUTE
# Only the branches and the new nets lack wiring. The released wiring stays as it is, and the new wiring may
# use Metal1 to Metal3 alone.
set layers [expr {[info exists ::env(ROUTE_LAYERS)] ? $::env(ROUTE_LAYERS) : "Metal2-Metal3"}]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_iterations 50 -allow_congestion -verbose

# DETAILED ROUTE
# The released wiring is FIXED, so no iteration rips it up and only the new wiring is repaired
detailed_route -droute_end_iter 12 -output_drc $::env(REPORTS)/metal_route_drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
