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

# Wire each chain from scan_in through SI and QN to scan_out
# A chain must not end on a synchronizer's first stage, so such a tail trades places with the flop before it.
set chain 0
foreach flops $chains {
    if {[llength $flops] < 2} {
        error "scan: chain $chain has [llength $flops] flops"
    }
    if {[string match *stage1_q* [lindex $flops end]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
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
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
}
global_connect
