# Stage checks

# Check that every endpoint is constrained
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "checks: check_setup reports the items above"
}

# Check that each macro is fixed, inside the core and clear of the others
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "checks: macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro [$inst getName] lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "checks: macro [$inst getName] overlaps $other"
        }
    }
    lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "checks: $open_supplies supply pins are open"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "checks: constraints, [expr {[llength $macro_boxes] / 2}] macros and supplies pass"
