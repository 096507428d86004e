# Clocks, derates and test controls

# Pick the period of each mode (ps)
if {![info exists clk_period]} {
    set clk_period 1298.7
}
set pclk_period 10000.0
if {$ccs_mode eq "shift"} {
    set clk_period 10000.0
}

# Core and APB clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Set uncertainty
# The core clock keeps 39 ps of setup uncertainty at every period. That is 3% of 1298.7 ps rounded up, and B0 keeps the same value.
if {$ccs_mode eq "shift"} {
    set_clock_uncertainty -setup 300.0 [get_clocks {clk pclk}]
} else {
    set_clock_uncertainty -setup 39.0 [get_clocks clk]
    set_clock_uncertainty -setup 300.0 [get_clocks pclk]
}
set_clock_uncertainty -hold 8.0 [get_clocks {clk pclk}]

# Derate cells and nets for OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The SRAM views are typical only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold the test controls
# test_mode and scan_en are static in each mode, so they are held by case analysis and never timed.
if {$ccs_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
