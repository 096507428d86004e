# C0 round steps
# The rounds share B0's steps (eco/steps.tcl) for the change list, the legalization with every other cell locked and the rerouting of touched nets. This file adds the timing readout of a round and the round's body. The router's own options come from tools/eco_router.tcl.
source tools/eco_router.tcl

# Read a SPEF into every corner of the session
proc c0_read_spef {spef} {
    upvar #0 corners corners
    if {[llength $corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Time the layout on a SPEF at the session's corners and print the summary
proc c0_time {sdc spef label} {
    upvar #0 corners corners
    source $sdc
    set_propagated_clock [all_clocks]
    c0_read_spef $spef
    uplevel #0 {source flow/timing_report.tcl}
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "eco: %s setup %.1f ps, total %.1f ps, %d failing endpoints, hold %.1f ps" $label $setup $total $failing $hold]
    c0_sram_slack $label
    return [list $setup $total $hold $failing]
}

# Worst setup slack of the paths that start or end at an SRAM
# The SRAM views are typical only, so these endpoints carry the margin that the memory's slow-corner access would take.
proc c0_sram_slack {label} {
    set macros [get_cells -filter "ref_name =~ fake*" *]
    if {[llength $macros] != 10} {
        error "eco: [llength $macros] SRAM instances found, 10 expected"
    }
    set launched [find_timing_paths -path_delay max -from $macros -group_path_count 100000 -endpoint_path_count 1 -slack_max 200.0 -sort_by_slack]
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    set captured [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1 -slack_max 200.0 -sort_by_slack]
    foreach kind {launched captured} {
        set paths [set $kind]
        if {[llength $paths] == 0} {
            puts [format "eco: %s SRAM-%s endpoints, none below 200 ps" $label $kind]
            continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set below50 0
        set below66 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 50.0} { incr below50 }
            if {$slack < 66.0} { incr below66 }
        }
        puts [format "eco: %s SRAM-%s endpoints, worst %.1f ps, %d below 200 ps, %d below 66 ps, %d below 50 ps" \
            $label $kind $worst [llength $paths] $below66 $below50]
    }
}

# Run one round of moves on the routed layout
# setup_margin and hold_margin are the aims in ps at the slow and fast corners, moves the setup moves allowed, and extra any further options of the setup repair.
proc c0_round {setup_margin hold_margin moves extra} {
    upvar #0 route_layers route_layers route_iterations route_iterations filler_cells filler_cells
    set masters [eco_masters]

    # Keep the weakest inverter out of the moves
    # A trial of round 3 put INVx1 pairs on 40 um wires above the SRAMs and broke the 320 ps slew limit at 9 pins, as timing repair had done in the derivative's layout.
    set_dont_use [get_lib_cells */INVx1_ASAP7_75t_*]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -sequence $moves -skip_last_gasp {*}$extra

    # Repair hold at the fast corner only where it misses the aim
    # Faster cells on a shared path shorten its hold paths too. The repair pads only the ends that miss, because padding every narrow end as well took 642 buffers from the allowance in a trial of round 1.
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: hold %.1f ps after the setup moves, aim %.1f ps" $hold $hold_margin]
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::router_hold_missed_only
    }

    set changed [eco_changed $masters]
    c0_route $changed
    return $changed
}

# Legalize the changed cells, route their nets again and fill the rows
proc c0_route {changed} {
    upvar #0 route_layers route_layers route_iterations route_iterations filler_cells filler_cells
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

    # Route on from the wires left where spacing faults remain
    # In round 4 a call ended with 57 cut-spacing and end-of-line faults over bank 4's SRAM after 33 iterations, still falling; a further call starts from those wires. Two more calls at most.
    for {set call 2} {$violations > 0 && $call <= 3} {incr call} {
        puts "eco: $violations routing violations, detailed routing call $call"
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
        set violations [eco_violations $::env(STAGE_OUT).drc.rpt]
    }
    set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
    puts "eco: $violations routing violations, $antenna_count antenna violations"
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(STAGE_OUT).failed.odb
        error "eco: $violations routing violations and $antenna_count antenna violations remain"
    }

    # Fill the rows again
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Repair hold and slew again on the routed and extracted round
# The router also lays again some nets next to the changed ones: in round 4 it took an A0 repeater's net 85 um around, over the slew limit, though no cell on it changed. Hold is repaired before routing on estimated wires, and a trial of round 3 then lost 7.5 ps of hold on scan inputs whose nets were routed again, down to -1.7 ps at sign-off; a trial of round 4 left 4 pins over the 320 ps slew limit on nets that the router laid anew. So the round is extracted, and where hold misses the aim at the fast corner or a pin misses its slew or capacitance limit, the drivers are repaired, the ends that miss hold are padded, and the changed cells are legalized and routed as above.
proc c0_post_route {label hold_margin setup_margin} {
    upvar #0 corners corners test_controls test_controls slew_margin slew_margin cap_margin cap_margin
    extract_routes
    write_spef $::env(STAGE_OUT).routed.spef
    c0_read_spef $::env(STAGE_OUT).routed.spef
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s routed hold %.1f ps (aim %.1f ps), %d slew and %d capacitance violations" $label $hold $hold_margin $slews $caps]
    if {$hold >= $hold_margin && $slews == 0 && $caps == 0} {
        return {}
    }
    set masters [eco_masters]
    remove_fillers
    global_route -start_incremental
    if {$slews > 0 || $caps > 0} {
        # The test controls are held by case analysis, which would hide the nets that they reach from the repair. The drivers over the limit may be INVx1 repeaters of the A0 layout, which the repair may only size while INVx1 is usable.
        unset_case_analysis [get_ports $test_controls]
        unset_dont_use [get_lib_cells */INVx1_ASAP7_75t_*]
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        set_dont_use [get_lib_cells */INVx1_ASAP7_75t_*]
        set_case_analysis 0 [get_ports $test_controls]
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::router_hold_missed_only
    }
    set changed [eco_changed $masters]
    puts "eco: $label repair on the routed wires changed [llength $changed] cells"
    c0_route $changed
    return $changed
}

# Repeat the repair on the routed wires up to three times, since each routing may lay neighbouring nets anew
proc c0_post_route_passes {label hold_margin setup_margin} {
    set changed {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set more [c0_post_route "$label pass $pass" $hold_margin $setup_margin]
        if {[llength $more] == 0} {
            break
        }
        set changed [concat $changed $more]
    }
    return $changed
}

# Write the round's layout, extract it and time it again
proc c0_finish {label changed} {
    upvar #0 physical_cells physical_cells corners corners
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    write_verilog -remove_cells $physical_cells $::env(STAGE_OUT).v
    extract_routes
    write_spef $::env(STAGE_OUT).spef
    c0_read_spef $::env(STAGE_OUT).spef
    uplevel #0 {source flow/timing_report.tcl}
    uplevel #0 {source flow/clock_checks.tcl}
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "eco: after %s setup %.1f ps, total %.1f ps, %d failing endpoints, hold %.1f ps, %d cells changed" \
        $label $setup $total $failing $hold [llength $changed]]
    c0_sram_slack "after $label"
    c0_reset_paths
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "eco: after $label $slews slew and $caps capacitance violations"
    if {$hold < 0} {
        error [format "eco: %s leaves hold %.1f ps" $label $hold]
    }
    if {$slews > 0 || $caps > 0} {
        error "eco: $label leaves $slews slew and $caps capacitance violations"
    }
    return [list $setup $total $hold $failing]
}

# Print the APB reset wire and the path from the APB reset synchronizer's second stage to pready
# The presetn bound keeps 10% of pclk for the clear to pass that stage and the pready gate, and the second report shows what that part takes, from the stage's clock pin as a stand-in for its clear pin.
proc c0_reset_paths {} {
    report_checks -path_delay max -from [get_ports presetn] -format full -digits 1
    report_checks -path_delay max -through [get_pins -of_objects [get_cells u_apb_reset.stage2_q*] -filter "direction == output"] -to [get_ports pready] -format full -digits 1
}
