# Clock tree

source flow/load.tcl
estimate_parasitics -placement

# Take the SRAM clock pins off the core clock
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the registers, so their pins wait off the net until the register tree stands.
set sram_clock_pins {}
foreach name [concat [macros_of $step_table_master] [macros_of $bank_master]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Note the registers on the ungated core clock
set clock_net [$block findNet clk]
set free_registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_registers $iterm
    }
}

# Build the trees
# The bound on skew holds the port registers inside their window around the mean, and clock gates are balanced against the free branches.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$::env(CTS_ARGS)

# Hang each SRAM on the register tree
# An SRAM clock pin loads 25 fF, more than a whole leaf of registers, so each SRAM gets a leaf buffer of its own on the net that feeds the nearest register leaf. Only leaves of ungated registers are candidates, so the SRAMs see the free clock.
set leaves {}
foreach iterm $free_registers {
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set leaves [$net getName] [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
}
if {[dict size $leaves] == 0} {
    error "clock: no leaf of the register tree found"
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_pins_by_inst {}
set index 0
foreach iterm $sram_clock_pins {
    dict lappend sram_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins_by_inst {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    dict for {leaf location} $leaves {
        lassign $location driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_driver [lindex [dict get $leaves $best] 0]
    set feed_net ""
    foreach driver_pin [$leaf_driver getITerms] {
        if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
            set feed_net [$driver_pin getNet]
        }
    }
    if {$feed_net eq ""} {
        error "clock: leaf driver [$leaf_driver getName] has no input net"
    }

    # Place the buffer at the pins and wire it
    set buffer [odb::dbInst_create $block $sram_buffer_master "clock_sram_buffer_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "clock_sram_$index"]
    $sram_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed_net
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $sram_net
        }
    }
    foreach iterm $iterms {
        $iterm connect $sram_net
    }
    puts [format "clock: %s on its own buffer from %s, beside the leaf %s" $name [$feed_net getName] $best]
    incr index
}
global_connect

# Legalize the tree cells
detailed_placement
check_placement -verbose

# Time with the tree
# The port budgets follow the mean register arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split clock gate branches over the slew limit
# The tree builder hangs the clock gates high in the tree, several on one buffer, and gates of distant units then share a branch that no buffer size can bring under the limit. The group of nearby gates closest to the branch's driver stays on it, and each other group gets a buffer of the same size at its centre, fed from the same net, so every gate keeps its level in the tree.
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set worst 0.0
    set gates_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
            if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gates_only 0
            }
        }
    }
    if {$driver eq "" || !$gates_only || $worst <= $clock_slew_limit} {
        continue
    }

    # Group the gates that lie within the cluster diameter of a group's first gate
    set groups {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $clock_cluster_diameter * 1000} {
                set group [lindex $groups $g]
                lset groups $g [lappend group [list $x $y $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $x $y $iterm]]
        }
    }
    if {[llength $groups] < 2} {
        continue
    }

    # Keep the group nearest the driver on it, and drive each other group from a buffer at its centre
    lassign [$driver getLocation] driver_x driver_y
    set nearest 0
    set nearest_distance ""
    set centres {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
        set sum_x 0
        set sum_y 0
        foreach member [lindex $groups $g] {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set count [llength [lindex $groups $g]]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        lappend centres [list $centre_x $centre_y]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $g
            set nearest_distance $distance
        }
    }
    set feed_net ""
    foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
            set feed_net [$driver_pin getNet]
        }
    }
    for {set g 0} {$g < [llength $groups]} {incr g} {
        if {$g == $nearest} {
            continue
        }
        lassign [lindex $centres $g] centre_x centre_y
        set buffer [odb::dbInst_create $block [$driver getMaster] "clock_gate_buffer_$split_index"]
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block "clock_gate_$split_index"]
        $gate_net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} {
                $buffer_pin connect $feed_net
            } elseif {[$buffer_pin isOutputSignal]} {
                $buffer_pin connect $gate_net
            }
        }
        foreach member [lindex $groups $g] {
            [lindex $member 2] connect $gate_net
        }
        incr split_index
    }
    puts [format "clock: %s split into %d gate branches for %.1f ps" [$net getName] [llength $groups] $worst]
}
if {$split_index > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Upsize tree drivers over the slew limit
# The tree builder can leave a branch whose loads are over the slew limit at the slow corner. Its driver is then swapped for the next larger clock buffer, and the tree cells are legalized again.
set clock_sizes [list {*}$clock_buffers $sram_clock_buffer $clock_root_buffer]
for {set pass 0} {$pass < $clock_upsize_passes} {incr pass} {
    set upsized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
            }
        }
        if {$driver eq "" || $worst <= $clock_slew_limit} {
            continue
        }
        set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
            set larger [lindex $clock_sizes [expr {$size + 1}]]
            replace_cell [get_cells [$driver getName]] $larger
            puts [format "clock: %s to %s for %.1f ps on %s" [$driver getName] $larger $worst [$net getName]]
            incr upsized
        }
    }
    if {$upsized == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

report_clock_skew
report_clock_latency
source flow/clock_checks.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "timing: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after the tree"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
