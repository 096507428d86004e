# Viviers-CCS scan shift mode

set ccs_mode shift
source constraints/clocks.sdc
source constraints/drivers.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
