# Port load and budgets

# Load every port
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Step descriptor, 35%
set desc_budget [expr {0.35 * $clk_period}]
set_input_delay {*}$core_outside -max $desc_budget [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]

# Rail issue, 45%
set issue_budget [expr {0.45 * $clk_period}]
set_output_delay {*}$core_outside -max $issue_budget [get_ports {issue*_valid issue*_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {issue*_valid issue*_data[*]}]
set_input_delay {*}$core_outside -max $issue_budget [get_ports issue*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports issue*_ready]

# Rail completion, 40%
set cmpl_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core_outside -max $cmpl_budget [get_ports {cmpl*_valid cmpl*_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmpl*_valid cmpl*_data[*]}]
set_output_delay {*}$core_outside -max $cmpl_budget [get_ports cmpl*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmpl*_ready]

# Step report, 40%
set rpt_budget [expr {0.40 * $clk_period}]
set_output_delay {*}$core_outside -max $rpt_budget [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max $rpt_budget [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# APB, 40% of pclk
set apb_budget [expr {0.40 * $pclk_period}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan data, 40% of the chain clock
# Chains 0 to 6 run on clk and chain 7 on pclk.
set scan_core_budget [expr {0.40 * $clk_period}]
set scan_core_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_ports
set_input_delay {*}$core_outside -min 0.0 $scan_core_ports
set scan_core_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_ports
set_output_delay {*}$core_outside -min 0.0 $scan_core_ports
set_input_delay {*}$apb_outside -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
