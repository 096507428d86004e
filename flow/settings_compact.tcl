# Compact derivative layout settings
# The derivation of each value is in the plan's section on the compact derivative.

# Outline
# The utilization is the one that gives the largest 2.5:1 core whose die stays within the specification's limit.
set core_utilization 0.607

# Macros
# The six gaps between the groups shrink to about 6.5 um, and every pin edge stands on an M5 track.
set macro_pin_tracks {0.012 0.048}

# Pins
# 103 west pins at 0.864 um need 89 um against an 81.27 um core, so they stand 16 M4 tracks apart.
set west_pin_pitch 0.768

# Crossbar band at the core's planned final density
set crossbar_density 70

# Placement
# The planned final density is 69% of the free rows. Global placement aims a little above it, and a site of
# padding would add about a fifth to the average cell, more than the free rows hold.
set place_density 0.76
set place_pad 0

# Placement regions
# Each rail's port registers and the report's output registers stay under their pins. The rest of the report has a
# box of its own over the centre strip and the crossbar band at the west end. In a box of the centre strip's 27.9 um
# alone, about 1,100 of the report's own nets crossed every upright cut through it, and the trial global route
# overflowed there. At the east end, the logic of banks 4 to 7 reached the crossbar and the ready tracker only
# through the macro row, where M6 alone runs over the banks.
set port_regions 1
set port_region_depth 8.1
set report_region column
set report_side west
set report_density 0.80
# Rows left free above the macro row and below the north band
# With the APB registers on the west edge, their wires and the descriptors' cross the column's east edge, which
# overflowed in a trial route. Two channels of ten rows let them pass above and below it instead.
set report_gap 2.7
set report_top_gap 2.7

# Descriptor and APB port registers at their pins
# The APB strip stands on the west edge above the reset synchronizers, which take the gap beside the first bank,
# and the report's column starts east of it.
set west_port_regions 1
set apb_density 0.6
set apb_strip_bottom 24.3

# Swell cells where the routes crowd
# In the short die every net between the east and west halves crosses the same few horizontal tracks.
set place_routability 1
