# Global routing

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Route the signals on M2 to M7
# M1 carries the cell pins and rails, and M8 and M9 are left to the power mesh.
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin

# Repair slew again behind the hold buffers
# A hold buffer adds load to a net that repair_design has already sized, and one such net was 12 ps over the slew limit at sign-off.
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_controls]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
check_placement -verbose

# Check antennas on the global routes
set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "route: $antenna_count antenna violations on the global routes"

# Report timing on the routed wires
estimate_parasitics -global_routing
source flow/timing_report.tcl
report_design_area

# Stop before detailed routing unless timing is nearly met
if {$hold_slack < 0 || $setup_slack < $route_slack_floor} {
    error [format "route: setup %.1f ps or hold %.1f ps is too far off for detailed routing" $setup_slack $hold_slack]
}
puts "route: global routing has no overflow"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
