# Detailed routing

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Route, and stop a route that does not converge
# The iteration bound ends a route that keeps trading violations, so the stage fails on the count instead of running on.
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)

# Count the violations left in the router's report
if {![file exists $::env(STAGE_OUT).drc.rpt]} {
    error "route: the router wrote no violation report"
}
set report [open $::env(STAGE_OUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# Check antennas on the routed wires
set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "route: $violations routing violations, $antenna_count antenna violations"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Keep a failed route apart for diagnosis
# Under the stage's own name it would pass for a finished stage at the next make.
if {$violations > 0 || $antenna_count > 0} {
    write_db $::env(STAGE_OUT).failed.odb
    write_def $::env(STAGE_OUT).failed.def
    error "route: $violations routing violations and $antenna_count antenna violations remain"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
