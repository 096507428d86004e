# Timing repair after the tree

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, load and fanout, test controls included
# The test controls are held constant in every mode, so the timer leaves their nets out of repair, yet sign-off holds them to the slew limit. Their case analysis is lifted for this step alone.
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_controls]
detailed_placement

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
source flow/timing_report.tcl
report_design_area

# Fail on hold, which routing cannot mend
if {$hold_slack < 0} {
    error [format "timing: hold misses by %.1f ps after repair" [expr {-$hold_slack}]]
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
