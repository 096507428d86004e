# Layout picture and band density

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell density in bands below the pin field
# Density counts placed standard cells, taps included, over the band area outside the macros.
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set bands [list \
    registers [expr {$core_top - $register_band}] $core_top \
    crossbar [expr {$core_top - $register_band - $crossbar_band}] [expr {$core_top - $register_band}] \
    centre [expr {double([$core yMin]) / $dbu + 40.0}] [expr {$core_top - $register_band - $crossbar_band}]]
foreach {name bottom top} $bands {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set low [expr {max(double([$box yMin]) / $dbu, $bottom)}]
        set high [expr {min(double([$box yMax]) / $dbu, $top)}]
        if {$high > $low} {
            set cell_area [expr {$cell_area + ($high - $low) * [$box getDX] / $dbu}]
        }
    }
    set band_area [expr {($top - $bottom) * ($core_right - $core_left)}]
    puts [format "band: %-9s %6.1f to %6.1f um, cell density %.1f%%" $name $bottom $top [expr {100.0 * $cell_area / $band_area}]]
}

# Estimate congestion without the clock nets
# The clock nets wait for the tree, so global routing skips nets of more than 1,000 pins.
set_routing_layers -signal $signal_layers
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose

# Save the picture without the power grid and upper layers
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(STAGE_OUT).png
puts "image: $::env(STAGE_OUT).png"
