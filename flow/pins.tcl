# Pin placement

# List the north edge in the transport engine's order
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set north_pins [concat desc_valid desc_ready [bus_bits desc_data 128]]
for {set rail 0} {$rail < 8} {incr rail} {
    lappend north_pins issue${rail}_valid issue${rail}_ready {*}[bus_bits issue${rail}_data 96]
    lappend north_pins cmpl${rail}_valid cmpl${rail}_ready {*}[bus_bits cmpl${rail}_data 64]
}
lappend north_pins rpt_valid rpt_ready {*}[bus_bits rpt_data 64]

# List the west edge from north to south
set west_pins [concat psel penable pwrite [bus_bits paddr 12] [bus_bits pwdata 32] [bus_bits prdata 32] pready pslverr \
    pclk presetn clk rst_n scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]

# Check that every port has exactly one place
set listed [concat $north_pins $west_pins]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    error "pins: a port is listed twice"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $listed} {
        error "pins: port [$bterm getName] has no edge"
    }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: port $name is not in the netlist"
    }
}

# Spread the north pins over the core width, bits ascending west to east
set track_x0 0.012
set track_x 0.048
set north_step [expr {$core_width / [llength $north_pins]}]
set north_y [expr {$die_height - $pin_depth / 2}]
set index 0
foreach name $north_pins {
    set x [expr {$core_margin + ($index + 0.5) * $north_step}]
    set x [expr {$track_x0 + round(($x - $track_x0) / $track_x) * $track_x}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $north_y] -pin_size [list 0.024 $pin_depth]
    incr index
}

# Centre the west pins on the west edge
set track_y0 0.012
set track_y 0.048
# Stop where the pitch does not fit the core, rather than fall back to another pitch
if {$west_pin_pitch * ([llength $west_pins] - 1) > $core_height} {
    error [format "pins: %d west pins at %.3f um do not fit the %.2f um core" [llength $west_pins] $west_pin_pitch $core_height]
}
set west_step $west_pin_pitch
set west_top [expr {$core_margin + ($core_height + ([llength $west_pins] - 1) * $west_step) / 2}]
set index 0
foreach name $west_pins {
    set y [expr {$west_top - $index * $west_step}]
    set y [expr {$track_y0 + round(($y - $track_y0) / $track_y) * $track_y}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
    incr index
}
puts "pins: [llength $north_pins] on the north edge, [llength $west_pins] on the west edge"
