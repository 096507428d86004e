# Viviers-CCS compact derivative, functional mode at 800 MHz

# Run the functional constraints at 1250 ps
# Every port budget is a share of clk_period, and the setup uncertainty stays at 39 ps, above the 3% that the specification asks for.
set clk_period 1250.0
source constraints/viviers_ccs.sdc
