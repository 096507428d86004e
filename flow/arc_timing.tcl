# Flat timing with the adders' CON to SN arc

set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Read the hand-off parasitics, then the constraints of the mode
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set adders [get_lib_cells -quiet {*/FA* */HA*}]
if {[llength $adders] == 0} {
    error "arc timing: no adder cells are loaded"
}

# Note the worst slacks and every port's own
proc slacks {} {
    set found [dict create]
    dict set found "" [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach port [get_ports *] {
        dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}

# Time the block with the arc, as the router's timer reads the kit, and again without it
set with_arc [slacks]
set_disable_timing -from CON -to SN $adders
set without_arc [slacks]
unset_disable_timing -from CON -to SN $adders

# Write one line for the block and one for each port
set table $::env(ARC_DIR)/${corner}_$mode.txt
set out [open $table.new w]
puts $out "# setup and hold slack (ps) with and without the CON to SN arc, $corner corner, $mode mode, $::env(STAGE_IN)"
dict for {name figures} $with_arc {
    set label [expr {$name eq "" ? "block" : "port $name"}]
    puts $out "$label [join $figures { }] [join [dict get $without_arc $name] { }]"
}
close $out
file rename -force $table.new $table
puts "arc timing: $table written, [expr {[dict size $with_arc] - 1}] ports"
