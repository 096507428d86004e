# C0 ECO round 5: the last SRAM-launched margin that pays

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time round 4 on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 5"] before_setup before_total before_hold before_failing

# Aim at the memory's slow-corner access with all three moves, for the last time
# After round 4 sign-off reads the worst SRAM-launched endpoint at 55.0 ps with 5 below 66 ps, and the allowance has 1,016 changes left. Trials from round 4 on global-route wires: sizes and swaps alone changed 1 cell; all three moves at 5% of area for 1% of period changed 313 cells (137 of them new buffers) and lifted the worst by 6.5 ps; at 10% they changed 499 for 7.1 ps, so the step from 5% to 10% buys 0.6 ps with 186 more changes and does not pay. This round takes 5%, with the aim and derate of rounds 2 to 4.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
report_worst_slack -max -digits 1
router_keep_logic
router_area_price 5
set setup_aim 8.4
set changed [c0_round $setup_aim 6.0 {size vt_swap buffer} {-skip_size_down}]
puts "eco: round 5 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 5" 6.0 $setup_aim]]]
puts "eco: round 5 changed [llength $changed] cells"

# Time the round under the written constraints again, which derate the SRAM delays by 10% and no check
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
c0_finish "round 5" $changed
