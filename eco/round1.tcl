# B0 ECO round 1

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl

# Time the routed A0 layout at 1250 ps on its own extraction
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
source flow/timing_report.tcl
set before_setup $setup_slack
set before_total $total_slack
set before_hold $hold_slack
puts [format "eco: before round 1 setup %.1f ps, total %.1f ps, hold %.1f ps" $setup_slack $total_slack $hold_slack]

# Aim at a wide setup margin
# The worst paths start at the step table's read data, whose timing view is typical only, so the round aims at 98 ps in the flow's timer and stops where a further move costs more than it gains.
set eco_setup_margin 98.0

# Size and swap thresholds on the selector loop and the scoreboard paths
# Only sizes and threshold swaps are allowed in this round, because the netlist's logic and the clock tree are frozen and no worst path has a long net. The finishing moves of the repair may change the tree, so they are left out.
set masters [eco_masters]
set changed {}
if {$setup_slack < $eco_setup_margin || $hold_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp
    }

    # Repair hold at the fast corner
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
    }

    # Legalize and reroute what the round changed
    set changed [eco_changed $masters]
    if {[llength $changed] > 0} {
        eco_legalize $changed
        set cleared [eco_clear_wires [eco_touched_nets $changed]]
        puts "eco: $cleared nets to route again"
    }
    global_route -end_incremental
    lassign [split $route_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
    set violations [eco_violations $::env(STAGE_OUT).drc.rpt]
    set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
    puts "eco: $violations routing violations, $antenna_count antenna violations"
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(STAGE_OUT).failed.odb
        error "eco: $violations routing violations and $antenna_count antenna violations remain"
    }

    # Fill the rows again
    filler_placement $filler_cells
    global_connect
} else {
    puts [format "eco: round 1 has nothing to repair, setup and hold are above the margins of %.1f and %.1f ps" $eco_setup_margin $hold_margin]
}
puts "eco: round 1 changed [llength $changed] cells"
check_placement -verbose

# Write the round's layout
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells $physical_cells $::env(STAGE_OUT).v

# Extract and time the round
extract_routes
write_spef $::env(STAGE_OUT).spef
foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_OUT).spef
}
source flow/timing_report.tcl
source flow/clock_checks.tcl
puts [format "eco: after round 1 setup %.1f ps, total %.1f ps, hold %.1f ps, %d cells changed" $setup_slack $total_slack $hold_slack [llength $changed]]
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "eco: round 1 leaves setup %.1f ps or hold %.1f ps" $setup_slack $hold_slack]
}
