# C0 ECO round 4: the SRAM-launched margin by sizes, swaps and buffers together

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time round 3 on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 4"] before_setup before_total before_hold before_failing

# Aim at the memory's slow-corner access with all three moves
# After round 3 the flow's timer reads 20 SRAM-launched endpoints below 66 ps, the worst at 41.2 ps, and the allowance has about 2,060 changes left. The buffers of round 3 split the loads of the nets that the selector loops share, so the cells behind them can now gain from sizes and swaps again. A trial from round 3 on global-route wires with sizes and swaps alone at the default price changed 46 cells; with buffers as well, at 5% of area for 1% of period, it changed 1,142 and lifted the worst SRAM-launched endpoint by a further 14.5 ps, leaving 7 below 66 ps. That is about the gain per change of round 3, and it fits the allowance, so this round takes it. The aim and the derate are those of rounds 2 and 3.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
report_worst_slack -max -digits 1
router_keep_logic
router_area_price 5
set setup_aim 8.4
set changed [c0_round $setup_aim 6.0 {size vt_swap buffer} {-skip_size_down}]
puts "eco: round 4 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 4" 6.0 $setup_aim]]]
puts "eco: round 4 changed [llength $changed] cells"

# Time the round under the written constraints again, which derate the SRAM delays by 10% and no check
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
c0_finish "round 4" $changed
