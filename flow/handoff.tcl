# Hand-off views of one corner and mode

set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
set view $::env(HANDOFF_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set model [expr {$mode eq "func" ? "$view.lib" : "${view}_$mode.lib"}]

# Write the parasitics in the functional session
# The shift mode reads them back, so both models of a corner rest on the same wires.
if {$mode eq "func"} {

    # Extract the routed wires as the final stage does
    extract_routes
    write_spef $view.spef.raw

    # Count the process models in the rules
    set rules [open $::env(RCX_RULES)]
    set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $rules]]
    close $rules
    if {$models == 0} {
        error "handoff: $::env(RCX_RULES) holds no process model"
    }

    # Note the rules in the SPEF header
    # The kit ships one model, so the corners cannot differ in their rules. The header says so rather than scaling the parasitics.
    set raw [open $view.spef.raw]
    set spef [open $view.spef w]
    puts $spef [gets $raw]
    puts $spef "// Corner $::env(VIEW_CORNER), extracted from $::env(STAGE_IN) with model 0 of $models in $::env(RCX_RULES)."
    if {$models == 1} {
        puts $spef "// The rules hold a single process model, so every corner is extracted with the same rules and no corner scale is applied."
    }
    fcopy $raw $spef
    close $raw
    close $spef
    file delete $view.spef.raw
    puts "handoff: $view.spef written, [expr {$models == 1 ? {one process model} : "$models process models"}] in the rules"
}

# Time the corner on its own parasitics
# The wires come before the constraints, because the port budgets pick their reference register from the clock arrivals.
read_spef $view.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: %s corner, %s mode, setup %.1f ps, hold %.1f ps without port drivers" $::env(VIEW_CORNER) $mode $setup_slack $hold_slack]
report_clock_latency -digits 1

# Write the timing model
write_timing_model -library_name [file rootname [file tail $model]] $model.raw
puts "handoff: $model.raw written"

# Find the inputs whose timing the adders' CON to SN arc changes
# The model writer follows that arc for slews but leaves out the paths through it, so the models come out up to
# 29 ps optimistic on setup, and up to 32 ps off on hold, at inputs whose paths cross an adder. Each input's slack
# with and without the arc is written here, and the checks that differ are set afterwards from flat timing.
set adders [get_lib_cells -quiet {*/FA* */HA*}]
if {[llength $adders] == 0} {
    error "handoff: no adder cells are loaded"
}
proc input_slacks {inputs} {
    set found [dict create]
    foreach port $inputs {
        foreach edge {rise fall} {
            dict set found [get_full_name $port] $edge \
                [list [get_property $port slack_max_$edge] [get_property $port slack_min_$edge]]
        }
    }
    return $found
}
set inputs [all_inputs -no_clocks]
set with_arc [input_slacks $inputs]
set_disable_timing -from CON -to SN $adders
set without_arc [input_slacks $inputs]
unset_disable_timing -from CON -to SN $adders
set out [open $model.adder w]
puts $out "# input edge, setup and hold slack with the CON to SN arc, then without it (ps), $::env(VIEW_CORNER) corner, $mode mode"
dict for {name edges} $with_arc {
    foreach edge {rise fall} {
        puts $out "input $name $edge [join [dict get $edges $edge] { }] [join [dict get $without_arc $name $edge] { }]"
    }
}
close $out
puts "handoff: $model.adder written, [llength $inputs] inputs"
