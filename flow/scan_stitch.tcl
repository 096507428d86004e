# Scan chain stitching

# Sort the scan flops by clock
proc scan_flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set core_flops [scan_flops_of clk]
set apb_flops [scan_flops_of pclk]

# Order flops in bands from south to north, alternating direction
# The chain thus starts at the south-west corner of its stripe and stays short.
proc snake_order {names band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keyed {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Cut the core flops into stripes by x, one chain each
set block [ord::get_db_block]
set by_x {}
foreach name $core_flops {
    lappend by_x [list [lindex [[$block findInst $name] getLocation] 0] $name]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
set chains {}
set per_chain [expr {int(ceil(double([llength $by_x]) / $scan_core_chains))}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [snake_order $stripe $scan_band]
}
lappend chains [snake_order $apb_flops $scan_band]

# Return the net on an output pin, making one if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Mark every cell that an SRAM output reaches in functional mode
# The walk goes through flops and clock gates but not through SI, which is still unwired here.
set sram_reach [dict create]
set visited_nets [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $visited_nets [$net getId]]} {
        continue
    }
    dict set visited_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sram_reach [$inst getName]]} {
            continue
        }
        dict set sram_reach [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Pick the tail of each chain
# SRAM read data is unknown until written, so a tail that such data reaches would leave scan_out unknown after reset. A synchronizer's first stage is no tail either. The tail is the allowed flop nearest the chain's last one, and a core chain whose stripe holds none takes the nearest from another core chain.
proc allowed_tail {name} {
    upvar #0 sram_reach sram_reach
    return [expr {![dict exists $sram_reach $name] && ![string match *stage1_q* $name]}]
}
proc nearest_allowed {flops x y} {
    set block [ord::get_db_block]
    set best -1
    set best_distance 0
    set index 0
    foreach name $flops {
        if {[allowed_tail $name]} {
            lassign [[$block findInst $name] getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return [list $best $best_distance]
}
set borrowers {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    lassign [[$block findInst [lindex $flops end]] getLocation] last_x last_y
    set best [lindex [nearest_allowed $flops $last_x $last_y] 0]
    if {$best < 0} {
        if {$chain >= $scan_core_chains} {
            error "scan: chain $chain has no flop outside the reach of the SRAM outputs"
        }
        lappend borrowers $chain
        continue
    }
    set tail [lindex $flops $best]
    lset chains $chain [linsert [lreplace $flops $best $best] end $tail]
}
foreach chain $borrowers {
    set flops [lindex $chains $chain]
    lassign [[$block findInst [lindex $flops end]] getLocation] last_x last_y
    set lender -1
    for {set other 0} {$other < $scan_core_chains} {incr other} {
        if {$other in $borrowers} {
            continue
        }
        lassign [nearest_allowed [lrange [lindex $chains $other] 0 end-1] $last_x $last_y] index distance
        if {$index >= 0 && ($lender < 0 || $distance < $lender_distance)} {
            set lender $other
            set lender_index $index
            set lender_distance $distance
        }
    }
    if {$lender < 0} {
        error "scan: chain $chain has no flop outside the reach of the SRAM outputs"
    }
    set tail [lindex $chains $lender $lender_index]
    lset chains $lender [lreplace [lindex $chains $lender] $lender_index $lender_index]
    lset chains $chain [linsert $flops end $tail]
    puts "scan: chain $chain takes its tail from chain $lender"
}

# Wire each chain from scan_in through SI and QN to scan_out
set chain 0
foreach flops $chains {
    if {[llength $flops] < 2} {
        error "scan: chain $chain has [llength $flops] flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain${chain}_[llength $flops]_$name"]
    }

    # Drive scan_out from the tail instead of the constant
    # Synthesis leaves a port buffer on each scan_out, so its input moves to the tail, and a bare constant is replaced outright.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver "NULL"
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && [llength [$out_net getITerms]] == 1} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $previous
    } else {
        set tie_net $out_net
        $scan_out disconnect
        $scan_out connect $previous
    }

    # Remove a tie cell that drives nothing now
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain has [llength $flops] flops and ends on [lindex $flops end]"
    incr chain
}
global_connect
