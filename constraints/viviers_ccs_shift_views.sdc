# Viviers-CCS scan shift mode for timing views

# The views leave out the port drivers, because a model counts a driving cell into every arc and the integrating level sets its own.
set ccs_mode shift
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
