# Global placement

source flow/load.tcl

# Make the placement regions
if {$port_regions} {
    source flow/regions.tcl
}

# Place roughly to stitch the chains
set_placement_padding -global -left $place_pad -right $place_pad
global_placement -skip_nesterov_place
source flow/scan_stitch.tcl

# Hold down density in the crossbar band
# The band under the pin registers carries the crossbar and the issue broadcast across the full width, so the placer keeps it at half density. The blockage is removed again because the taps inside it would fail legalization.
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set band_top [expr {double([$core_box yMax]) / $dbu - $register_band}]
set band_bottom [expr {$band_top - $crossbar_band}]
set band_blockage [create_blockage -region [list $core_left $band_bottom $core_right $band_top] -max_density $crossbar_density]

# Place by timing
if {$place_routability} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}
odb::dbBlockage_destroy $band_blockage

# Legalize
# The global placer lets cells overlap the macro halos a little, so the cells are put on their rows before the checks read the layout.
detailed_placement

# Time the placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
puts "timing: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps after global placement"

# Drop the regions once their cells stand
# Buffers that later stages add join no group, and the legalizer keeps such cells out of every region.
if {$port_regions} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

source flow/checks.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
