# Repair and detailed placement

source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports
# Inputs under case analysis are passed over by buffer_ports, so test_mode and scan_en get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Keep the port buffers
# Setup repair would take out a port buffer where the port then meets logic directly, which the electrical sign-off refuses.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Repair slew, load and fanout
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
puts "timing: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps after placement"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
