# Setup endpoints and slack histogram

# A placed layout has no clock tree yet, so its clocks stay ideal as in the placement stage
set corners slow
set placed [expr {$::env(ENDPOINT_SPEF) eq "placement"}]
set ::clock_tree_built [expr {!$placed}]
set skip_constraints 1
source flow/load.tcl
source $::env(ENDPOINT_SDC)
if {!$placed} {
    set_propagated_clock [all_clocks]
}

# Read sign-off's parasitics, or estimate them as the placement or global-route stage does
if {$::env(ENDPOINT_SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(ENDPOINT_SPEF) eq "global_route"} {
    set_routing_layers -signal $route_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $::env(ENDPOINT_SPEF)
}

# List the worst path to every endpoint below the window
# Endpoints with more slack than the window are counted only in the summary.
set window [expr {$::env(ENDPOINT_WINDOW_PS) * 1.0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $window -sort_by_slack]
set out [open $::env(ENDPOINT_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint\tclock"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    puts $out [format "%.1f\t%s\t%s\t%s" $slack $start $end $clock]
}
close $out

# Print the summary
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "endpoints: %d below %.1f ps, worst %.1f ps, total negative %.1f ps" [llength $paths] $window $worst $total]
