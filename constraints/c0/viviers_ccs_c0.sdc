# Viviers-CCS functional mode at 900 MHz

# Run the functional constraints at the C0 period (ps)
# Every port budget is a share of clk_period, and the setup uncertainty stays at 39 ps. The reset wires take their own file, because the presetn bound is derived in the pclk domain.
set clk_period 1111.1
set ccs_mode func
source constraints/clocks.sdc
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/c0/resets.sdc
