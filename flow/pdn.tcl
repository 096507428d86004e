# Power grid

source flow/load.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than the default, which breaks the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# SRAM grid
# The SRAM supplies are horizontal M4 bars, crossed here by M5 and M6 straps. Each macro gets M7 straps of its own that join the M8 mesh straight above it, because the thin core M6 straps cannot carry a bank's current sideways from the core M7 straps. The grid halo is half the row halo, so the core straps still reach the first rail above each SRAM.
set sram_masters {}
foreach master [concat [macros_of $step_table_master] [macros_of $bank_master]] {
    lappend sram_masters [[[$block findInst $master] getMaster] getName]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
foreach {layer strap} [list M5 $macro_m5_strap M6 $macro_m6_strap M7 $macro_m7_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "pdn: grid built and checked on VDD and VSS"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
