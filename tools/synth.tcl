# Viviers-CCS synthesis

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
# The register check pairs flops with the RTL by name, so constant and equal registers must stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
read_slang -top $::env(SYNTH_TOP) $::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and write the netlist
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# Report cells and timing
report_cell_usage -flat
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
