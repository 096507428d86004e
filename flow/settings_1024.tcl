# 1,024-slot derivative layout settings

# Outline
# The die limit allows a 2.5:1 core of at most 358 rows inside the 2.16 um margin: 241.65 x 96.66 um gives a die of
# 24,838 um2. Its cells and macros fill it to 48.2%, within half a point of the required 48%. At 48.0% the core takes
# 359 rows, and the die, at 24,976 um2, is over the limit.
set core_utilization 0.482

# Macros
# The east end of the macro row is left to the report, whose pins end the north edge.
set macro_east_reserve 40.0

# Slew rounds
# Over the macro row M6 is the only free horizontal layer. At the 358-row outline the repair on the global-route
# estimate put buffers on nets that cross the banks, where the extracted wires already met the limit, and the
# router left 50 to 71 violations at the west edge of bank 4 in two rounds.
set slew_estimate_repair 0

# Bank pin edges on M5 tracks (offset and pitch)
# The 128-row banks were placed by sites alone at first, and three of them left the router 1,183 spacing faults at their pins.
set macro_pin_tracks {0.012 0.048}

# Placement regions
# Each rail's port registers stay in the band under its pins, and the report east of the macros.
set port_regions 1
set port_region_depth 8.1
