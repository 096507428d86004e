# Trial global route of the placed design
# The router and layers of the global-route stage, on the placement before the clock tree, so that a floorplan is
# judged for overflow before the tree and the full route are run. Nothing is saved: scripts/route_overflow.py reads
# the router's final congestion table from the log.

source flow/load.tcl

set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt
puts "trial: global route of $::env(STAGE_IN) ended"
