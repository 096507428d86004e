# Macro placement

# Find the macros by master
set step_tables [macros_of $step_table_master]
set banks [macros_of $bank_master]
if {[llength $step_tables] != 2 || [llength $banks] != 8} {
    error "macros: expected 2 step tables and 8 banks, found [llength $step_tables] and [llength $banks]"
}

# Group them west to east
# The pins lie on the master's west edge, so the west macro of each pair is mirrored and both pin edges face the channel between them.
set step_width [expr {double([[[$block findInst [lindex $step_tables 0]] getMaster] getWidth]) / $dbu}]
set bank_width [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getWidth]) / $dbu}]
set groups [list \
    [list [lrange $banks 0 1] $bank_width $bank_channel] \
    [list [lrange $banks 2 3] $bank_width $bank_channel] \
    [list $step_tables $step_width $step_channel] \
    [list [lrange $banks 4 5] $bank_width $bank_channel] \
    [list [lrange $banks 6 7] $bank_width $bank_channel]]
set used 0.0
foreach group $groups {
    lassign $group names width channel
    set used [expr {$used + 2 * $width + $channel}]
}
set gap [expr {($core_width - $macro_east_reserve - $used) / ([llength $groups] + 1)}]
if {$gap < 2 * $macro_halo + $pin_edge_keepout} {
    error [format "macros: %.1f um of macros and channels leave %.1f um between groups" $used $gap]
}

# Place each pair flush with the south core edge
set x [expr {$core_margin + $gap}]
foreach group $groups {
    lassign $group names width channel
    lassign $names west east
    set west_x [expr {round($x / $site_width) * $site_width}]
    set east_x [expr {round(($x + $width + $channel) / $site_width) * $site_width}]

    # Put the pin edges on vertical tracks where the settings ask for it
    # A pin edge between two M5 tracks gets its access vias so close to the macro's M4 blockage that the router cannot clear the spacing.
    if {[llength $macro_pin_tracks] == 2} {
        lassign $macro_pin_tracks track_offset track_pitch
        set west_edge [expr {$track_offset + round(($west_x + $width - $track_offset) / $track_pitch) * $track_pitch}]
        set west_x [expr {$west_edge - $width}]
        set east_x [expr {$track_offset + round(($east_x - $track_offset) / $track_pitch) * $track_pitch}]
    }
    place_macro -macro_name $west -location [list $west_x $core_margin] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $core_margin] -orientation R0 -exact

    # Keep logic off the pin edges
    # The strip beside each pin edge is left to the hold buffers that the SRAM inputs need.
    set height [expr {double([[[$block findInst $west] getMaster] getHeight]) / $dbu}]
    set west_pins [expr {$west_x + $width}]
    create_blockage -region [list $west_pins $core_margin [expr {$west_pins + $pin_edge_keepout}] [expr {$core_margin + $height}]] -soft
    create_blockage -region [list [expr {$east_x - $pin_edge_keepout}] $core_margin $east_x [expr {$core_margin + $height}]] -soft

    set x [expr {$x + 2 * $width + $channel + $gap}]
}
# Fix the macros and block their halos
# The rows under the halo are cut by the taps stage, but the global placer sees only blockages, so the halo is one too.
foreach name [concat $step_tables $banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -inst $name -region [list \
        [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {max(double([$box yMin]) / $dbu - $macro_halo, $core_margin)}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}
puts "macros: placed [llength $step_tables] step tables and [llength $banks] banks, gap [format %.2f $gap] um"
