# Placement regions for port registers and the report

set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]

# Snap a coordinate to the site grid or the rows
proc snap_x {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}
proc snap_y {y} {
    global row_height core_bottom
    return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

# List instances by name pattern
# The patterns see names without the escapes that the database keeps before brackets.
proc insts_matching {patterns} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Put instances into a new region of one or more boxes
proc fill_region {name boxes insts} {
    global block dbu
    if {[llength $insts] == 0} {
        error "regions: $name has no instances"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set box_area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        set box_area [expr {$box_area + ($right - $left) * ($top - $bottom)}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "regions: %s in %d boxes, %d instances, %.0f of %.0f um2 (%.0f%%)" \
        $name [llength $boxes] [llength $insts] $area $box_area [expr {100.0 * $area / $box_area}]]
}

# Hold each rail's port registers under its pins
# A rail's issue and completion pins lie side by side on the north edge, so its completion-port entries and
# its issue output and skid registers share one region below them.
for {set rail 0} {$rail < 8} {incr rail} {
    set left $core_right
    set right $core_left
    foreach bterm [$block getBTerms] {
        if {![string match "issue${rail}_*" [$bterm getName]] && ![string match "cmpl${rail}_*" [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set left [expr {min($left, double([$box xMin]) / $dbu)}]
        set right [expr {max($right, double([$box xMax]) / $dbu)}]
    }
    if {$left >= $right} {
        error "regions: no pins of rail $rail"
    }
    set box [list [snap_x [expr {max($left, $core_left)}]] [snap_y [expr {$core_top - $port_region_depth}]] \
        [snap_x [expr {min($right, $core_right)}]] $core_top]
    fill_region rail${rail}_ports [list $box] [insts_matching [list "g_port\\\[$rail\\\].u_port.*" \
        "port_malformed_q\\\[$rail\\\]*" "u_issue.g_rail\\\[$rail\\\].u_rail.*"]]
}

# Collect registers and the cells that serve only them
# A cell joins when every load of its outputs is already in the set, so logic that other units share stays free.
proc collect_cone {seeds} {
    set members [dict create]
    foreach inst $seeds {
        dict set members [$inst getName] $inst
    }
    set work $seeds
    while {[llength $work] > 0} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                set only_members 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]] > 0} {
                        set only_members 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                            set only_members 0
                            break
                        }
                    }
                }
                if {$only_members} {
                    dict set members [$cell getName] $cell
                    lappend work $cell
                }
            }
        }
    }
    return $members
}

# Find the registers that a port group reaches through logic alone
# Inputs are followed forward to flip-flop data pins, and outputs back to the flip-flops that drive them. Scan pins,
# clock gates, latches and macros end a walk, as in the port distance report.
proc port_registers {patterns} {
    global block
    set registers [dict create]
    set seen [dict create]
    set work {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend work [list [$bterm getNet] [$bterm getIoType]]
                break
            }
        }
    }
    while {[llength $work] > 0} {
        lassign [lindex $work end] net direction
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [dict exists $seen "$direction [$net getName]"]} {
            continue
        }
        dict set seen "$direction [$net getName]" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                set pin [[$iterm getMTerm] getName]
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                set pin {}
            } else {
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                if {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
                    if {$pin ni {SI SE}} {
                        dict set registers [$inst getName] $inst
                    }
                }
                continue
            }
            foreach next [$inst getITerms] {
                if {$direction eq "INPUT" && [$next isOutputSignal]} {
                    lappend work [list [$next getNet] INPUT]
                } elseif {$direction eq "OUTPUT" && [$next isInputSignal]} {
                    lappend work [list [$next getNet] OUTPUT]
                }
            }
        }
    }
    return [dict values $registers]
}

# Hold the descriptor and APB port registers at their pins
# The descriptor registers get the band under the descriptor pins, and the APB registers and the reset synchronizers a
# strip along the west edge. Only data buses are followed, because desc_valid alone reaches whole units.
set west_taken 0.0
if {$west_port_regions} {
    set left $core_right
    set right $core_left
    foreach bterm [$block getBTerms] {
        if {[string match "desc_*" [$bterm getName]]} {
            set left [expr {min($left, double([[$bterm getBBox] xMin]) / $dbu)}]
            set right [expr {max($right, double([[$bterm getBBox] xMax]) / $dbu)}]
        }
    }
    if {$left >= $right} {
        error "regions: no descriptor pins"
    }
    set desc_set [collect_cone [port_registers {desc_data*}]]
    set box [list [snap_x [expr {max($left, $core_left)}]] [snap_y [expr {$core_top - $port_region_depth}]] \
        [snap_x [expr {min($right, $core_right)}]] $core_top]
    fill_region descriptor_ports [list $box] [dict values $desc_set]

    # Size the APB strip from its cells
    set apb_set [collect_cone [port_registers {paddr* pwdata* prdata*}]]
    foreach name [dict keys $desc_set] {
        dict unset apb_set $name
    }
    set apb_area 0.0
    foreach inst [dict values $apb_set] {
        set master [$inst getMaster]
        set apb_area [expr {$apb_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set apb_bottom [snap_y $apb_strip_bottom]
    set apb_top [snap_y [expr {$core_top - $port_region_depth}]]
    set apb_right [snap_x [expr {$core_left + $apb_area / $apb_density / ($apb_top - $apb_bottom)}]]
    fill_region apb_ports [list [list $core_left $apb_bottom $apb_right $apb_top]] [dict values $apb_set]
    set west_taken [expr {$apb_right - $core_left}]

    # Keep the reset synchronizers beside the reset pins
    set bottom $core_top
    set top $core_bottom
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {rst_n presetn}} {
            set bottom [expr {min($bottom, double([[$bterm getBBox] yMin]) / $dbu)}]
            set top [expr {max($top, double([[$bterm getBBox] yMax]) / $dbu)}]
        }
    }
    set box [list $core_left [snap_y [expr {$bottom - $reset_region_reach}]] \
        [snap_x [expr {$core_left + $reset_region_width}]] [snap_y [expr {$top + $reset_region_reach}]]]
    fill_region reset_syncs [list $box] [insts_matching {u_core_reset.* u_core_pin_reset.* u_apb_reset.*}]
}

# Hold the report's output registers under its pins
# Their multiplexers from the hold register and the step table come with them.
set left $core_right
foreach bterm [$block getBTerms] {
    if {[string match "rpt_*" [$bterm getName]]} {
        set left [expr {min($left, double([[$bterm getBBox] xMin]) / $dbu)}]
    }
}
if {$left >= $core_right} {
    error "regions: no report pins"
}
set output_set [collect_cone [insts_matching {u_report.out_data_q* u_report.out_valid_q*}]]
set box [list [snap_x [expr {max($left, $core_left)}]] [snap_y [expr {$core_top - $port_region_depth}]] $core_right $core_top]
fill_region report_ports [list $box] [dict values $output_set]

# Collect the rest of the report
set report_set [collect_cone [insts_matching {u_report.*}]]
foreach name [dict keys $output_set] {
    dict unset report_set $name
}
if {$west_port_regions} {
    foreach name [concat [dict keys $desc_set] [dict keys $apb_set]] {
        dict unset report_set $name
    }
}

# Keep the report east of the macros, below the crossbar band
# The report pins end the north edge at its east corner. The region also takes the space above the east bank pair.
# Where the settings ask for the centre instead, the report gets a box at the east end of the centre strip, between
# the macro row and the crossbar band, as wide as its cells need at report_density.
# A report_region of column takes the crossbar band above that box as well, for a narrower and taller box.
if {$report_region in {centre column}} {
    set macro_top 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
        }
    }
    set report_area 0.0
    foreach inst [dict values $report_set] {
        set master [$inst getMaster]
        set report_area [expr {$report_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set report_bottom [snap_y [expr {$macro_top + $macro_halo + $report_gap}]]
    set report_top [snap_y [expr {$core_top - $register_band - ($report_region eq "column" ? 0.0 : $crossbar_band) - $report_top_gap}]]
    set report_width [expr {$report_area / $report_density / ($report_top - $report_bottom)}]
    if {$report_width >= $core_right - $core_left} {
        error "regions: the report needs more than the centre strip"
    }
    if {$report_side eq "west"} {
        set report_left [snap_x [expr {$core_left + $west_taken}]]
        set report_box [list $report_left $report_bottom [snap_x [expr {$report_left + $report_width}]] $report_top]
    } elseif {$report_side eq "middle"} {
        set middle [expr {($core_left + $core_right) / 2}]
        set report_box [list [snap_x [expr {$middle - $report_width / 2}]] $report_bottom \
            [snap_x [expr {$middle + $report_width / 2}]] $report_top]
    } else {
        set report_box [list [snap_x [expr {$core_right - $report_width}]] $report_bottom $core_right $report_top]
    }
    fill_region report [list $report_box] [dict values $report_set]
    puts [format "regions: report box %.3f %.3f %.3f %.3f" {*}$report_box]
    return
} elseif {$report_region ne "east"} {
    error "regions: report_region must be east, centre or column, not $report_region"
}
set macros_by_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros_by_x [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMax]) / $dbu}]]
    }
}
set macros_by_x [lsort -real -index 0 $macros_by_x]
lassign [lindex $macros_by_x end-1] pair_west
lassign [lindex $macros_by_x end] - macro_east macro_top
set report_left [snap_x [expr {$macro_east + $macro_halo}]]
set report_top [snap_y [expr {$core_top - $register_band - $crossbar_band}]]
set report_boxes [list \
    [list $report_left $core_bottom $core_right $report_top] \
    [list [snap_x [expr {$pair_west - $macro_halo}]] [snap_y [expr {$macro_top + $macro_halo}]] $report_left $report_top]]
fill_region report $report_boxes [dict values $report_set]
