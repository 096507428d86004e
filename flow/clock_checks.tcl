# Clock tree checks

# Collect the clock network from each clock port
# The walk passes through buffers, inverters and clock gates and stops at registers and macros.
set clock_pins {}
set unbuffered {}
foreach port {clk pclk} {
    set nets [list [$block findNet $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                if {$net eq [$block findNet $port]} {
                    lappend unbuffered [$inst getName]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
if {[llength $unbuffered]} {
    error "clock: [llength $unbuffered] sinks hang on a clock port without a tree, first [lindex $unbuffered 0]"
}

# Check the slew at the clock pins of registers, gates and SRAMs
# The limit holds at the sinks and is checked here at the slow corner, which is stricter than the typical one that sign-off reads. Pins inside the tree are only reported.
set sink_slews {}
set tree_slews {}
foreach name $clock_pins {
    set slew [get_property [get_pins $name] slew_max]
    set master [[[$block findInst [file dirname $name]] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
        lappend tree_slews [list $name $slew]
    } else {
        lappend sink_slews [list $name $slew]
    }
}
lassign [lindex [lsort -real -decreasing -index 1 $tree_slews] 0] tree_pin tree_slew
puts [format "clock: %d tree pins, worst slew %.1f ps at %s" [llength $tree_slews] $tree_slew $tree_pin]
set sink_slews [lsort -real -decreasing -index 1 $sink_slews]
lassign [lindex $sink_slews 0] worst_pin worst_slew
puts [format "clock: %d clock pins, worst slew %.1f ps at %s" [llength $sink_slews] $worst_slew $worst_pin]
if {$worst_slew > $clock_slew_limit} {
    foreach item [lrange $sink_slews 0 9] {
        puts [format "clock: slew %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
    }
    error [format "clock: slew %.1f ps at %s is over %.1f ps" $worst_slew $worst_pin $clock_slew_limit]
}

# Check the port registers against their mean arrival
set port_patterns {desc_* issue* cmpl* rpt_*}
set port_registers {}
set inputs [get_ports $port_patterns -filter "direction == input"]
set outputs [get_ports $port_patterns -filter "direction == output"]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne "" && ![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
        dict set port_registers $name 1
    }
}
set latencies {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
        dict set latencies $name [get_property $pin arrival_max_rise]
    }
}
if {[dict size $latencies] == 0} {
    error "clock: no port register found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set spread 0.0
set farthest ""
dict for {name latency} $latencies {
    if {abs($latency - $mean) > $spread} {
        set spread [expr {abs($latency - $mean)}]
        set farthest $name
    }
}
puts [format "clock: %d port registers, mean arrival %.1f ps, farthest %.1f ps off at %s" \
    [dict size $latencies] $mean $spread $farthest]
if {$spread > $port_window} {
    error [format "clock: port register %s lies %.1f ps from the mean, over %.1f ps" $farthest $spread $port_window]
}
