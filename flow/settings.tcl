# Layout settings by stage

# Kit
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set signal_layers M1-M7
set clock_layers M4-M7

# Wire values (kohm/um and fF/um)
set layer_rc {
    M1 {0.0704 0.100}
    M2 {0.0462 0.185}
    M3 {0.0363 0.154}
    M4 {0.0203 0.189}
    M5 {0.0193 0.172}
    M6 {0.0119 0.176}
    M7 {0.0125 0.147}
}

# Via values (ohm per cut)
# The technology LEF gives the cut layers no resistance, so without these the extraction counts every via as a short.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set signal_wire_layer M3
set clock_wire_layer M5

# Floorplan
set core_utilization 0.48
set core_aspect 2.5
set core_margin 2.16
# The die limit is the goal on die_area_um2 in the configuration's locked limits (DIE_LIMITS).

# Macros
set step_table_master fakeram7_*
set bank_master fakeregfile_*
set step_channel 16.0
set bank_channel 12.0
set macro_halo 1.08
set pin_edge_keepout 3.0
set macro_east_reserve 0.0
set macro_pin_tracks {}

# Pins
set north_pin_layer M5
set west_pin_layer M4
set pin_depth 0.3
set west_pin_pitch 0.864

# Crossbar band under the pin field
set register_band 8.1
set crossbar_band 16.2
set crossbar_density 50

# Taps
set tap_distance 20.0

# Power grid
set rail_width 0.018
set m5_strap {0.120 5.40 1.00}
set m6_strap {0.288 10.80 2.00}
set m7_strap {0.544 21.60 4.00}
set m8_strap {2.000 10.00 5.00}
set m9_strap {2.000 15.00 5.00}
set macro_m5_strap {0.120 2.40 0.60}
set macro_m6_strap {0.288 2.70 0.80}
set macro_m7_strap {0.544 4.32 1.00}
set macro_grid_halo 0.54
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set place_density 0.65
set place_pad 1
# Swell cells in congested areas during timing-driven placement, as far as the routes ask
set place_routability 0
set port_buffer BUFx4_ASAP7_75t_R
set setup_margin 0.0
set scan_chains 8
set scan_core_chains 7
set scan_band 2.7
set port_regions 0
set port_region_depth 8.1
# Where the rest of the report goes: east of the macros, or a box at the east end of the centre strip filled to report_density
set report_region east
set report_density 0.0
set report_side east
set report_gap 0.0
set report_top_gap 0.0
# Descriptor and APB port registers and the reset synchronizers at their pins, on the west half of the north edge and the west edge
set west_port_regions 0
set apb_density 0.6
set apb_strip_bottom 0.0
set reset_region_width 5.0
set reset_region_reach 4.0

# Clock tree
# The port window is the kit's 30 ps bound on port registers around their mean. The slew limit is the typical one, held here at the slow corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_slew_limit 60.0
set clock_upsize_passes 3
set port_window 30.0

# Repair after the tree (ps)
set repair_setup_margin 15.0
set hold_margin 10.0
set slew_margin 20
set cap_margin 10
# Whether each slew round also runs repair_design on the global-route estimate after it grows the drivers (1), or
# only when a pin over a limit is left after the resize (0)
set slew_estimate_repair 1
set test_controls {scan_en test_mode}

# Routing
# Detailed routing starts only from a global route that is this close to setup (ps).
set route_layers M2-M7
set route_adjustments {}
set route_slack_floor -15.0
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Pictures
set layout_image_width 640

# Final netlist
set physical_cells {FILLER* TAPCELL*}

# Settings of another size
# A build of the 1,024-slot derivative names its own file, which overrides values above.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
