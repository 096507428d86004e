# Viviers-CCS compact derivative timing views at 800 MHz

set clk_period 1250.0
source constraints/viviers_ccs_views.sdc
