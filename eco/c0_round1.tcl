# C0 ECO round 1: close the setup endpoints at 1111.1 ps

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time the routed B0 layout at 1111.1 ps on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 1"] before_setup before_total before_hold before_failing

# Close every failing endpoint with sizes, threshold swaps and buffers
# The flow's timer reads 604 failing endpoints on the B0 layout at 1111.1 ps, the worst at -43.4 ps. Sizes and threshold swaps carry most of the repair, and buffers serve where a net's load splits. The finishing moves of the repair may change the tree, so they stay out.
# Hold is aimed at 6 ps in the flow's timer, which can read a few ps more hold slack than sign-off.
router_keep_logic
set setup_aim 15.0
set changed [c0_round $setup_aim 6.0 {size vt_swap buffer} {}]
puts "eco: round 1 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 1" 6.0 $setup_aim]]]
puts "eco: round 1 changed [llength $changed] cells"
c0_finish "round 1" $changed
