# Viviers-CCS sign-off settings shared by every size

# Step table
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Reset inputs, 10% of their own clock
[[timing.port]]
name = ["rst_n", "presetn"]
input_pct = [0, 10]

# Scan data, 40% of the chain clock in both modes
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]

# Functional ports in scan shift keep their shares of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

# Handshake levels into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request_q", "u_apb.read_request_q", "u_apb.u_core.running_q", "u_apb.u_core.config_ack_q", "u_apb.u_core.read_ack_q"]
reason = "four-phase request and acknowledge levels and the core's running flag, each into a ccs_sync first stage"

# Held configuration and read data
[[crossing]]
scheme = "qualified"
from = ["u_apb.bundle_*", "u_apb.read_address_q", "u_apb.u_core.read_data_q"]
reason = "held from before its request or acknowledge rises until the far side has answered, and captured only under the synchronized level"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through ccs_reset_sync in each domain"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the raw reset to every synchronous clear, so that the chains can be shifted under a held reset"

# Upper APB write data
[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register is wider than 16 bits, so the upper write data bits are never stored"

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
