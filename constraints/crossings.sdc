# Clock crossings and asynchronous resets

# APB to core
# Every path from pclk to clk is a toggle into a ccs_sync first stage or held data (configuration, read data) that stays still until its toggle has passed two core stages, so one core period bounds the wire.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Held data is read only after its toggle is seen and toggles are sampled again on every edge, so these paths have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB
# Every path from clk to pclk is a toggle into a ccs_sync first stage or held data (counters, read data) that stays still until its toggle has passed two APB stages, so one core period bounds the wire.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Held data is read only after its toggle is seen and toggles are sampled again on every edge, so these paths have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# The reset inputs are timed against their own clocks at 10% of the period, so that the handshake outputs that they gate drop within a cycle of assertion.
set_input_delay {*}$core_outside -max [expr {0.10 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max [expr {0.10 * $pclk_period}] [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
# rst_n and presetn are released through ccs_reset_sync, whose clears see them asynchronously, so only their wire is bounded, to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}] -to [get_pins */RESETN]
# The clear of a reset synchronizer acts at any time and its release is resampled by two flops, so it has no removal check.
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_pins */RESETN]
