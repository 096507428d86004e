# Slew repair round on the routed wires

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source eco/steps.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

# Route again a round that the router left open
# A round whose route ends with violations writes its database as failed. The router ends a call whose violation count no longer falls, and a call in a session of its own that starts from those wires was seen to close such a route where further calls in the first session did not.
set route_again [string match *.failed.odb $::env(STAGE_IN)]
lassign [split $route_layers -] bottom_layer top_layer
if {$route_again} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
    set violations [eco_violations $::env(STAGE_OUT).drc.rpt]
    set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
    puts "route: $violations routing violations, $antenna_count antenna violations after routing again"
    if {$violations > 0 || $antenna_count > 0} {
        error "route: $violations routing violations and $antenna_count antenna violations remain after routing again"
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Read the extraction of the routed wires
# The detailed router takes some nets between the channels over a bank far around it, and their drivers then miss the slew limit that the global-route estimate met.
# The extraction comes from a session of its own, because extracting here would drop the router's patches from the database.
set slew_before 0
set cap_before 0
if {!$route_again} {
    foreach corner $corners {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
    report_check_types -max_slew -max_capacitance -violators
    set slew_before [sta::max_slew_violation_count]
    set cap_before [sta::max_capacitance_violation_count]
    puts "route: $slew_before slew and $cap_before capacitance violations on the extracted wires"
}

# Grow the drivers of pins over the limit on the extracted wires
# repair_design judges a net by its global route and cannot grow a driver that sits in a full channel, so a net that the router took far around a macro keeps its slew. Such a driver takes the smallest equivalent cell of its threshold whose pins meet the limit less the margin on the extracted wire.
proc grow_slew_drivers {margin} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set drivers [dict create]
    set unmet 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} {
                incr unmet
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                incr unmet
                continue
            }
            set driver_name [get_full_name [get_cells -of_objects $driver]]
            set inst [[ord::get_db_block] findInst $driver_name]
            if {[[$inst getMaster] isBlock]} {
                incr unmet
                continue
            }
            if {[dict exists $drivers $driver_name]} {
                continue
            }
            dict set drivers $driver_name [expr {$limit * (1.0 - $margin / 100.0)}]
        }
    }
    dict for {name target} $drivers {
        # The timing repair marks the buffers it adds do-not-touch, which bars their removal. A larger cell of the same
        # function keeps the buffer, so the mark is lifted for the resize and set again after it.
        set inst [[ord::get_db_block] findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set cell [get_cells $name]
        set original [get_lib_cells -of_objects $cell]
        set threshold [regsub {^.*_} [get_name $original] ""]
        set candidates {}
        foreach equivalent [sta::find_equiv_cells $original] {
            set master [get_name $equivalent]
            if {[regsub {^.*_} $master ""] ne $threshold || [get_property $equivalent area] <= [get_property $original area]} {
                continue
            }
            set barred 0
            foreach pattern $::env(LAYOUT_DONT_USE) {
                if {[string match $pattern $master]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend candidates [list [get_property $equivalent area] $master]
            }
        }
        set grown ""
        foreach candidate [lsort -real -index 0 $candidates] {
            set master [lindex $candidate 1]
            replace_cell $cell $master
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $target} {
                set grown $master
                break
            }
        }
        if {$grown eq ""} {
            replace_cell $cell [get_name $original]
            incr unmet
            puts "route: $name ([get_name $original]) has no larger cell that meets [format %.1f $target] ps"
        } else {
            puts [format "route: %s grown from %s to %s, %.1f ps on its net" $name [get_name $original] $grown $worst]
        }
        $inst setDoNotTouch $held
    }
    return $unmet
}

# Repair the drivers and route their nets again
# Only the cells that the repair adds or resizes move, and only the nets on their pins are routed again.
set masters [eco_masters]
set changed {}
if {$slew_before > 0 || $cap_before > 0} {
    remove_fillers
    global_route -start_incremental
    set unmet [grow_slew_drivers $slew_margin]
    # repair_design judges every net by its global-route estimate, and also changes nets that meet the limits on
    # the extracted wires. Where the settings ask, it runs only when a pin over a limit is left after the resize.
    if {$slew_estimate_repair || $unmet > 0 || $cap_before > 0} {
        unset_case_analysis [get_ports $test_controls]
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        set_case_analysis 0 [get_ports $test_controls]
    } else {
        puts "route: every driver over the slew limit was grown, so the repair on the global-route estimate is left out"
    }
    set changed [eco_changed $masters]
    if {[llength $changed] > 0} {
        eco_legalize $changed
        set cleared [eco_clear_wires [eco_touched_nets $changed]]
        puts "route: [llength $changed] cells changed, $cleared nets to route again"
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
    set violations [eco_violations $::env(STAGE_OUT).drc.rpt]
    set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
    puts "route: $violations routing violations, $antenna_count antenna violations after the slew repair"
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(STAGE_OUT).failed.odb
        error "route: $violations routing violations and $antenna_count antenna violations remain after the slew repair"
    }

    # Fill the rows again
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Check the repaired wires
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
extract_routes
write_spef $::env(STAGE_OUT).spef
foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_OUT).spef
}
report_check_types -max_slew -max_capacitance -violators
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
source flow/timing_report.tcl
if {$route_again} {
    puts "route: $slew_after slew and $cap_after capacitance violations after routing again"
} else {
    puts "route: $slew_after slew and $cap_after capacitance violations after the repair of [llength $changed] cells"
}
if {$::env(SLEW_LAST_ROUND) && ($slew_after > 0 || $cap_after > 0)} {
    error "route: $slew_after slew and $cap_after capacitance violations remain on the extracted wires"
}
