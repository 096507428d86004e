# C0 ECO round 2: setup margin on the paths that start or end at an SRAM

set corners {slow fast}
set ::clock_tree_built 1
set skip_constraints 1
source flow/load.tcl
source eco/steps.tcl
source eco/c0_steps.tcl

# Time round 1 on its own extraction
lassign [c0_time $::env(ECO_SDC) $::env(ECO_SPEF) "before round 2"] before_setup before_total before_hold before_failing

# Aim at the memory's slow-corner access
# Round 1 leaves no failing endpoint in the flow's timer. The SRAM views are typical only and sign-off derates them by 10%, while the kit's cells slow by 1.35 to 1.40 times from typical to the slow corner, so the memory's real access and setup could take 55 to 66 ps more than the derated view. For this round's repair alone, the SRAM cells' late delays and checks are derated by 1.40, and the repair aims at 8.4 ps under that derate, which asks each SRAM-launched or SRAM-captured path for up to 66 ps of margin on the sign-off view: on a trial of release 1.6's round 1 the flow's extraction read 14.8 ps where sign-off read 6.4 ps, so 8.4 ps in the flow's timer is about 0 ps at sign-off. The written constraints and the readout after the round keep the 10% derate. The repair ends by itself where it prices a further change above its gain, and cells off those paths are not sized down, so that the other endpoints keep their round 1 slack.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells
report_worst_slack -max -digits 1
router_keep_logic
set setup_aim 8.4
set changed [c0_round $setup_aim 6.0 {size vt_swap buffer} {-skip_size_down}]
puts "eco: round 2 setup moves changed [llength $changed] cells"
set changed [lsort -unique [concat $changed [c0_post_route_passes "round 2" 6.0 $setup_aim]]]
puts "eco: round 2 changed [llength $changed] cells"

# Time the round under the written constraints again, which derate the SRAM delays by 10% and no check
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
c0_finish "round 2" $changed
