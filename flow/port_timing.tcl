# Port timing of a hand-off release

set view $::env(HANDOFF_DIR)/$::env(DESIGN)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kind $::env(PORT_VIEW)
set point $::env(PORT_POINT)
set table $::env(PORT_TABLE)
file mkdir [file dirname $table]

# Stop on a missing view
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "port timing: $path is missing or empty"
    }
    return $path
}

# Read the kit's cells and macros of the corner
# The model session reads them too, as a chip would, so that the constraints find the driving cell and the SRAM cells in both sessions.
foreach lib [concat $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
    read_liberty [need $lib]
}

# Read the block flat, or its model under a wrapper
if {$kind eq "flat"} {
    read_verilog [need $view.v]
    link_design $::env(DESIGN)
    read_spef [need ${view}_$corner.spef]
} elseif {$kind eq "model"} {
    set model_lib [expr {$mode eq "func" ? "${view}_$corner.lib" : "${view}_${corner}_$mode.lib"}]
    set model [need [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : $model_lib}]]
    read_liberty $model
    set cell [get_lib_cells */$::env(DESIGN)]
    if {[llength $cell] != 1} {
        error "port timing: $model holds no single cell $::env(DESIGN)"
    }

    # Bring every pin of the model out to a port of the same name
    set directions {}
    set ranges {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set base [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $base -> base bit]} {
            set range [expr {[dict exists $ranges $base] ? [dict get $ranges $base] : [list $bit $bit]}]
            dict set ranges $base [list [expr {max($bit, [lindex $range 0])}] [expr {min($bit, [lindex $range 1])}]]
        }
        dict set directions $base [get_property $pin direction]
    }
    set wrapper [file rootname $table]_wrapper.v
    set out [open $wrapper w]
    puts $out "module $::env(DESIGN)_wrapper ([join [dict keys $directions] {, }]);"
    dict for {base direction} $directions {
        set range [expr {[dict exists $ranges $base] ? "\[[join [dict get $ranges $base] :]\] " : ""}]
        puts $out "  $direction $range$base;"
    }
    set connections [lmap base [dict keys $directions] { format ".%s(%s)" $base $base }]
    puts $out "  $::env(DESIGN) u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design $::env(DESIGN)_wrapper
} else {
    error "port timing: PORT_VIEW must be flat or model, not $kind"
}

# Read the constraints without the tree flag
# The budgets then count from the clock port edge in both sessions, because the wrapper has no register whose arrival could serve as their reference.
# Both sessions keep the derates and the uncertainty. The model's output arcs carry no derate, so the router derates them as it does the flat cells, while its check arcs already hold the derated paths and take none, and no arc holds the uncertainty.
# The reset exceptions name pins inside the block, so in the model session they match nothing.
unset -nocomplain ::clock_tree_built
read_sdc [need $::env(VIEW_SDC)]

# Propagate the clocks in both sessions
# With an ideal clock the router takes the model's clock tree latency out of every arc, which moves each model figure by that latency.
set_propagated_clock [all_clocks]

# Drive every input and load every output at the driven point
# The clock ports get the driver too, as in sign-off, so the model's clock pin is timed at a real transition.
if {$point eq "driven"} {
    if {[llength [get_lib_cells -quiet */$::env(PORT_DRIVER)]] != 1} {
        error "port timing: no single library cell $::env(PORT_DRIVER) to drive the inputs"
    }
    set_driving_cell -lib_cell $::env(PORT_DRIVER) -pin Y [all_inputs]
    set_load $::env(PORT_LOAD) [all_outputs]
} elseif {$point ne "bare"} {
    error "port timing: PORT_POINT must be bare or driven, not $point"
}

# Write each port's worst setup and hold slack, then the same for a rising and a falling port
set lines {}
foreach port [get_ports *] {
    set clocks [lmap clock [get_property $port clocks] { get_name $clock }]
    set domains [lmap clock [get_property $port clock_domains] { get_name $clock }]
    lappend lines [format "port %s %s %s %s %s %s %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [expr {[llength $clocks] ? [join $clocks ,] : "-"}] [expr {[llength $domains] ? [join $domains ,] : "-"}] \
        [get_property $port slack_max] [get_property $port slack_min] \
        [get_property $port slack_max_rise] [get_property $port slack_max_fall] \
        [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
}
set out [open $table.new w]
puts $out "# $kind timing of $::env(DESIGN) at $corner, $mode, $point point, constraints $::env(VIEW_SDC)"
puts $out [join [lsort -dictionary $lines] "\n"]
close $out
file rename -force $table.new $table
puts "port timing: $table written, [llength $lines] ports"
