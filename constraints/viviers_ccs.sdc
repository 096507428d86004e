# Viviers-CCS functional mode

set ccs_mode func
source constraints/clocks.sdc
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
