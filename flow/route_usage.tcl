# Routing usage by layer in the north pin field, the crossbar band and the centre
# A global route of the repaired placement, as the global-route stage starts it, with the router's congestion map
# written per layer. scripts/route_usage.py sums the map over the three regions.

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Regions, from the pin edge down
# The pin field is the register band and the margin above it, the band is the crossbar band below it, and the centre
# runs from the band down to the top of the macro row and its halo.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set macro_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
if {$macro_top == 0.0} {
    error "usage: no macros in $::env(STAGE_IN)"
}
set band_bottom [expr {$core_top - $register_band - $crossbar_band}]
puts [format "region: pin_field %.3f %.3f %.3f %.3f" $core_left [expr {$core_top - $register_band}] $core_right $die_top]
puts [format "region: band %.3f %.3f %.3f %.3f" $core_left $band_bottom $core_right [expr {$core_top - $register_band}]]
puts [format "region: centre %.3f %.3f %.3f %.3f" $core_left [expr {$macro_top + $macro_halo}] $core_right $band_bottom]

# Write the map of each layer
# The map is filled when a picture is drawn, so each layer is drawn once before it is written.
foreach layer [list M2 M3 M4 M5 M6 M7] {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -width 64 -display_option {{Heat Maps/Routing Congestion} true} $::env(STAGE_OUT)_$layer.png
    gui::dump_heatmap Routing $::env(STAGE_OUT)_$layer.csv
    file delete $::env(STAGE_OUT)_$layer.png
    puts "usage: map of $layer in $::env(STAGE_OUT)_$layer.csv"
}
