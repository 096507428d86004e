# B1 functional ECO on the routed B0 layout

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl
source eco/b1_steps.tcl

# Time the routed B0 layout on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before B1"] before_setup before_total before_hold before_failing
set masters [eco_masters]
set places [eco_places]

# Apply the patch between the incremental routing calls
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
set removed [eco_sweep]
puts "eco: patch added [llength $eco_new_cells] cells ([llength $eco_new_registers] registers) and removed [llength $removed] cells that drove nothing"
foreach name $removed {
    puts "eco: removed $name"
}

# Place the new cells beside the logic that they serve
# Every B0 cell is locked while the new ones are legalized, so none of them moves.
eco_seed_places
eco_legalize $eco_new_cells

# Join the new registers to the clock tree and the scan chains
eco_join_registers

# Repair what the patch slowed with B0's moves
# The copied read-select cones load registers that start some of B0's longest paths (the rail loads), and a first run lost 35 ps there, down to 66 ps. The setup aim is therefore B0's own worst slack in this timer, 80 ps, so that the repair reaches exactly the paths that the patch made slower than B0's worst. B0's extraction stays loaded, and the timer estimates only the nets whose pins the patch changed, since estimates on every net read far below the extraction and sent a trial repair into 19,879 nets. Hold is aimed at 6 ps, as in C0's rounds, because the flow's timer reads a few ps more hold slack than sign-off.
set_dont_use [get_lib_cells */INVx1_ASAP7_75t_*]
router_keep_logic
set setup_aim 80.0
set hold_aim 6.0
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $setup_aim -sequence {size vt_swap} -skip_last_gasp
    repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_aim {*}$::router_hold_missed_only
    if {[llength [eco_keep_in_place $masters $places]] == 0} {
        break
    }
}

# Route the patch and what the repair changed
set changed [lsort -unique [concat $eco_new_cells [eco_changed $masters]]]
set added_cells {}
foreach inst $changed {
    if {![dict exists $masters [$inst getName]]} {
        lappend added_cells $inst
    }
}
puts "eco: [eco_clear_touched] patched nets to route again"
eco_route $changed $added_cells
set changed [lsort -unique [concat $changed [c0_post_route_passes "B1" $hold_aim $setup_aim]]]

# Count the change against B0
set new_names [lmap inst $eco_new_cells { $inst getName }]
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            incr added
        }
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && ![string match FILLER* [dict get $masters $name]]} {
        incr resized
    }
}
puts "eco: B1 against B0: $added cells added ([llength $eco_new_cells] from the patch), [llength $removed] removed, $resized resized"
lassign [c0_finish "B1" $changed] setup total hold failing
puts [format "eco: B1 setup %.1f ps (B0 %.1f ps), hold %.1f ps (B0 %.1f ps)" $setup $before_setup $hold $before_hold]

# Compare the clock arrival at each new register with the other sinks of its leaf
foreach inst $eco_new_registers {
    set clock [[$inst findITerm CLK] getNet]
    set arrivals {}
    foreach iterm [$clock getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    set own [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "eco: clock at %s %.1f ps, leaf %s with %d other sinks from %.1f to %.1f ps (mean %.1f ps), skew to the leaf's mean %+.1f ps" \
        [$inst getName] $own [$clock getName] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {$own - $mean}]]
}

# Give the worst setup path from each new register, which follows the rail from the banks to the read select
foreach inst $eco_new_registers {
    set path [lindex [find_timing_paths -path_delay max -from [get_cells [$inst getName]] -group_path_count 1] 0]
    if {$path eq ""} {
        error "eco: no timed path from [$inst getName]"
    }
    lassign [$inst getLocation] x y
    puts [format "eco: from %s at (%.1f, %.1f) um, worst setup %.1f ps to %s" [$inst getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach inst $eco_new_registers {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins "[$inst getName]/D"] -group_path_count 1] 0]
    if {$path eq ""} {
        error "eco: no timed path to [$inst getName]/D"
    }
    puts [format "eco: to %s/D, worst setup %.1f ps from %s" [$inst getName] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay max -to [get_pins {g_bank[7].u_bank.count_timeout_rail*/D}] -format full_clock_expanded -digits 1 -fields {cap slew fanout}
report_checks -path_delay max -from [get_cells {g_bank[7].u_bank.count_timeout_rail*}] -format full_clock_expanded -digits 1 -fields {cap slew fanout}

# Report the worst paths through the new logic
set new_pins [get_pins -of_objects [get_cells $new_names] -filter "direction == output"]
report_checks -path_delay max -through $new_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -through $new_pins -format full_clock_expanded -digits 1
if {$setup < 0} {
    error [format "eco: B1 leaves setup %.1f ps" $setup]
}
