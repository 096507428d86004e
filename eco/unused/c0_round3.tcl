# C0 ECO round 3: more of the SRAM-launched margin by buffers

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time round 2 on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 3"] before_setup before_total before_hold before_failing

# Aim at the memory's slow-corner access again, by buffers alone
# Round 2 stopped with 84 SRAM-launched endpoints below 66 ps in the flow's timer, the worst at 34.2 ps, because at the repair's default price of area (1% of period worth about 3% of area) it took further sizes and swaps to cost more than they gain. Their paths run from the step table's read data through about 20 gates, most already SLVT and one or two sizes up, with the table's clock 35 ps behind the capture flops' on the frozen tree, and the nets that they share fan out to the eight rails' loads. So this round buffers those nets and changes no other cell. Trials from round 2 on global-route wires: sizes and swaps at the default price changed 1 cell; buffers alone at 5% of area for 1% of period added 721 and lifted the worst SRAM-launched endpoint by 12.9 ps and 178 of 210 endpoints above 66 ps; all three moves at 4% changed 2,409 cells for 18.3 ps, and at 5%, 10% and 20% about 2,700, 3,000 and 4,400. After round 2 the allowance has 2,780 left (B0 and the two rounds changed 385 distinct cells), so the mixed moves would spend nearly all or more than all of it for a few ps beyond what buffers alone give. The aim and the derate are those of round 2, and the SRAM-captured endpoints, which keep more than the 20 ps that a 40% longer setup time of the memory would take, are held there by the derate on checks.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
report_worst_slack -max -digits 1
router_keep_logic
router_area_price 5
set setup_aim 8.4
set changed [c0_round $setup_aim 6.0 {buffer} {-skip_size_down}]
puts "eco: round 3 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 3" 6.0 $setup_aim]]]
puts "eco: round 3 changed [llength $changed] cells"

# Time the round under the written constraints again, which derate the SRAM delays by 10% and no check
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
c0_finish "round 3" $changed
