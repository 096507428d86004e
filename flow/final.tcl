# Final database, extraction and timing

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Write the layout before extraction
# Extraction drops the router's patches from the database, so the files come first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells $physical_cells $::env(STAGE_OUT).v

# Extract and read the parasitics at both corners
extract_routes
write_spef $::env(STAGE_OUT).spef
foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_OUT).spef
}

# Report timing, limits and the tree on the extracted wires
source flow/timing_report.tcl
report_clock_skew
report_clock_latency
source flow/clock_checks.tcl
report_design_area
puts "final: layout written, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps on extracted wires"

# Fail on a timing miss after extraction
if {$setup_slack < 0 || $hold_slack < 0} {
    error [format "final: setup %.1f ps or hold %.1f ps misses on extracted wires" $setup_slack $hold_slack]
}
