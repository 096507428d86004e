# Router options of the C0 ECO rounds
# These settings are the router's own and have no OpenROAD spelling, so the rounds call them through this file.

# Keep the netlist's logic: no pin swaps, no rebuilt cones, no dropped inverters
proc router_keep_logic {} {
    set_opt_config -keep_logic 1
}

# Price one percent of the period at this many percent of cell area in setup repair
proc router_area_price {percent} {
    set_opt_config -area_per_period $percent
}

# Hold repair option that pads only the ends that miss the hold aim
set router_hold_missed_only {-hold_missed_only}
