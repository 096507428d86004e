# 1,024-slot derivative layout settings

# Macros
# The east end of the macro row is left to the report, whose pins end the north edge.
set macro_east_reserve 40.0

# Bank pin edges on M5 tracks (offset and pitch)
# The 128-row banks were placed by sites alone at first, and three of them left the router 1,183 spacing faults at their pins.
set macro_pin_tracks {0.012 0.048}

# Placement regions
# Each rail's port registers stay in the band under its pins, and the report east of the macros.
set port_regions 1
set port_region_depth 8.1
