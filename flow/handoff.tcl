# Hand-off views

set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing view of this corner
set view $::env(HANDOFF_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $view.lib
puts "handoff: $view.lib written"

# Write the abstract and the constraints once
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN).lef
    write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN).sdc
    puts "handoff: abstract and constraints written"
}
