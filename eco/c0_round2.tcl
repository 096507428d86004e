# C0 ECO round 2: setup at the slow corner alone

set corners slow
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time round 1 at the slow corner alone
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 2"] before_setup before_total before_hold before_failing

# Repair setup in a session of the slow corner alone
# The port budgets count from the clock pin that the constraints find at the mean clock arrival of the session, and the common clock path to that pin sets the pessimism that a path gets back. With both corners loaded, round 1 left cmpl7_ready above its aim, while the slow corner alone, as sign-off and the own checks time it, read +3.0 ps on the flow's extraction and -2.4 ps on sign-off's. Hold is repaired by round 1 at the fast corner, and this session times only the slow corner, so its hold aim only guards the slow corner.
router_keep_logic
set setup_aim 15.0
set changed [c0_round $setup_aim 6.0 {size vt_swap buffer} {}]
puts "eco: round 2 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 2" 6.0 $setup_aim]]]
puts "eco: round 2 changed [llength $changed] cells"
c0_finish "round 2" $changed
