# B1 functional patch steps

set eco_prefix eco_b1
set eco_new_cells {}
set eco_new_registers {}
set eco_touched {}
set eco_lost_loads {}

# Find or make the net of a patch source
# A source is a new net of the patch, a net of the routed layout, a port, or an instance pin of the layout.
proc eco_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$bterm getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::eco_prefix}_[llength $::eco_touched]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "eco: unknown source kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $source"
    }
    lappend ::eco_touched [$net getName]
    return $net
}

# Connect the pins of a new instance
proc eco_connect {inst inputs outputs} {
    foreach entry $inputs {
        lassign $entry pin source
        [$inst findITerm $pin] connect [eco_net $source]
    }
    foreach entry $outputs {
        lassign $entry pin name
        [$inst findITerm $pin] connect [eco_net [list new $name]]
    }
}

# Add a register as the scan flop of its size and threshold
# Its clock, scan enable and scan input are joined after placement, from its neighbours.
proc eco_new_register {name master clock_source inputs outputs} {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        error "eco: register $name has no scan twin for $master"
    }
    if {$clock_source ne "port:clk"} {
        error "eco: register $name is clocked from $clock_source, and only the free-running core clock is handled"
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_$suffix]
    set inst [odb::dbInst_create [ord::get_db_block] $scan_master $name]
    eco_connect $inst $inputs $outputs
    lappend ::eco_new_cells $inst
    lappend ::eco_new_registers $inst
}

# Add a gate of the patch
proc eco_new_gate {name master inputs outputs} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: could not create $name of $master"
    }
    eco_connect $inst $inputs $outputs
    lappend ::eco_new_cells $inst
}

# Move an existing input pin to a new source
# The port buffers are held against changes by the repair, so the hold is lifted around the move and put back.
proc eco_rewire_pin {name pin source} {
    set inst [[ord::get_db_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $source]
    $inst setDoNotTouch $held
    if {$old ne "NULL"} {
        lappend ::eco_lost_loads [$old getName]
        lappend ::eco_touched [$old getName]
    }
}

# Move an output port to a new source
proc eco_rewire_port {name source} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect [eco_net $source]
    lappend ::eco_lost_loads [$old getName]
    lappend ::eco_touched [$old getName]
}

# Remove the cells that drive nothing any more, back through their cones
proc eco_sweep {} {
    set block [ord::get_db_block]
    set removed {}
    set nets $::eco_lost_loads
    while {[llength $nets] > 0} {
        set net [$block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend nets [$input getName]
            }
        }
        # Lift the repair hold of a dead port repeater before removing it
        if {[$inst isDoNotTouch]} {
            puts "eco: [$inst getName] is held against repair and drives nothing now, so the hold is lifted"
            $inst setDoNotTouch 0
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $removed
}

# Place each new cell at the mean of the cells it connects to
# Nets with more than 20 pins (clocks, resets, scan enables) would pull every cell to the die's middle, so they do not count.
proc eco_seed_places {} {
    set block [ord::get_db_block]
    set placed [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $::eco_new_cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set terms [concat [$net getITerms] [$net getBTerms]]
                if {[llength $terms] > 20} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[lsearch -exact $::eco_new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
                        continue
                    }
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr sum_x [$box xMin]
                    incr sum_y [$box yMin]
                    incr count
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    foreach inst $::eco_new_cells {
        if {![dict exists $placed [$inst getName]]} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
}

# Trace a clock net back through buffers and inverters to its root net
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return $net
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    error "eco: clock net deeper than 40 stages"
}

# Find the nearest existing scan flop on the free-running core clock
proc eco_nearest_flop {inst} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [lsearch -exact $::eco_new_registers $other] >= 0} {
            continue
        }
        if {![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best ne "NULL" && $distance >= $best_distance} {
            continue
        }
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || [eco_clock_root $clock] ne $root} {
            continue
        }
        set best $other
        set best_distance $distance
    }
    if {$best eq "NULL"} {
        error "eco: no scan flop on the core clock near [$inst getName]"
    }
    return $best
}

# Join each new register to its nearest neighbour's leaf clock net and scan enable, and put it ahead of that neighbour in its chain
proc eco_join_registers {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $::eco_new_registers {
        set neighbour [eco_nearest_flop $inst]
        set clock [[$neighbour findITerm CLK] getNet]
        set enable [[$neighbour findITerm SE] getNet]
        set scan_input [[$neighbour findITerm SI] getNet]
        if {$enable eq "NULL" || $scan_input eq "NULL"} {
            error "eco: [$neighbour getName] has no scan enable or scan input net"
        }
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $scan_input
        [$neighbour findITerm SI] disconnect
        [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
        lappend ::eco_touched [$clock getName] [$enable getName] [$scan_input getName] [[[$inst findITerm QN] getNet] getName]
        lassign [$inst getLocation] x y
        lassign [$neighbour getLocation] other_x other_y
        puts [format "eco: register %s joins leaf %s and the chain ahead of %s, %.1f um away" [$inst getName] [$clock getName] \
            [$neighbour getName] [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]]
    }
}

# Remove the wires of every net that the patch touched and that still exists
proc eco_clear_touched {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $::eco_touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return [eco_clear_wires $nets]
}

# Check that an instance overlaps no other at its place
proc eco_fits {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        return 0
    }
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 0
        }
    }
    return 1
}

# List the places of the standard cells by instance
proc eco_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

# Undo each resize that moved its cell or no longer fits where the cell stood
# The repair legalizes a wider cell wherever it finds room, and no B0 cell may move, so the old master comes back at its old place and the repair may not touch the cell again.
proc eco_keep_in_place {masters places} {
    set reverted {}
    foreach inst [eco_changed $masters] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            continue
        }
        set place [concat [$inst getLocation] [$inst getOrient]]
        if {$place eq [dict get $places $name] && [eco_fits $inst]} {
            continue
        }
        set old [dict get $masters $name]
        puts "eco: [[$inst getMaster] getName] on $name moved it or does not fit, so $old comes back at its place"
        $inst swapMaster [[ord::get_db] findMaster $old]
        lassign [dict get $places $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setDoNotTouch 1
        if {![eco_fits $inst]} {
            error "eco: $name overlaps another cell at its B0 place"
        }
        lappend reverted $name
    }
    return $reverted
}

# Legalize the new cells only, and route every changed net
# Resized cells keep their places, because each resize was checked to fit there.
proc eco_route {changed new_cells} {
    upvar #0 route_layers route_layers route_iterations route_iterations filler_cells filler_cells
    eco_legalize $new_cells
    puts "eco: [eco_clear_wires [eco_touched_nets $changed]] nets to route again"
    global_route -end_incremental
    lassign [split $route_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
    set violations [eco_violations $::env(STAGE_OUT).drc.rpt]
    set antenna_count [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
    puts "eco: $violations routing violations, $antenna_count antenna violations"
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(STAGE_OUT).failed.odb
        error "eco: $violations routing violations and $antenna_count antenna violations remain"
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}
