# Viviers-CCS timing views at 900 MHz

# The views leave out the port drivers, because a model counts a driving cell into every arc and the integrating level sets its own.
set clk_period 1111.1
set ccs_mode func
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/c0/resets.sdc
