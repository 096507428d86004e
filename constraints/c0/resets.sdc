# Clock crossings and asynchronous resets at 900 MHz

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

# Core reset wire
# rst_n is released through ccs_reset_sync, whose clears see it asynchronously, so only its wire is bounded, to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins */RESETN]

# APB reset wire
# presetn reaches only the clears of the pclk synchronizer u_apb_reset, and what the clear must do lies in the pclk domain: pready is pready_int gated by the synchronizer's output, so pready must be low at the first pclk edge after presetn falls, with the APB output budget (40% of pclk) still left to the master. The bound counts from the pclk edge, like the input delay, and keeps 10% of pclk for the clear to pass the synchronizer's second stage and the pready gate, so the wire gets the rest: 10,000 - 4,000 - 1,000 = 5,000 ps. A bound of one clk period would leave 111 ps at 1111.1 ps, less than the port's driver and buffer take; the release side needs no bound, because two pclk flops resample it.
set apb_reset_bound [expr {$pclk_period - $apb_budget - 0.10 * $pclk_period}]
set_max_delay -ignore_clock_latency $apb_reset_bound -from [get_ports presetn] -to [get_pins */RESETN]

# The clear of a reset synchronizer acts at any time and its release is resampled by two flops, so it has no removal check.
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_pins */RESETN]
