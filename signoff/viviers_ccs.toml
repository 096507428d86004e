# Viviers-CCS sign-off at 770 MHz
include = "signoff/viviers_ccs.limits.toml"
design = "design.json"
patience = 3

# Layout folder, which a run may point at a saved copy
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/viviers_ccs.sdc"]

# Scan shift, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/viviers_ccs_shift.sdc"]

# Step table
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scoreboard banks
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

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

# Power of the 64-row banks that the 512-slot build uses
# The specification gives every two-port bank 1.5 mW, and the locked entry names only the 128-row macro.
[power]
macro_mw.fakeregfile_64x64 = 1.5
# Bumps of the integration notes on a 40 um grid, three feed points on the M9 strap under each 16 um pad
sources.VDD = [
  ["M9", 27.16, 14.16], ["M9", 27.16, 20.16], ["M9", 27.16, 26.16],
  ["M9", 27.16, 54.16], ["M9", 27.16, 60.16], ["M9", 27.16, 66.16],
  ["M9", 67.16, 14.16], ["M9", 67.16, 20.16], ["M9", 67.16, 26.16],
  ["M9", 67.16, 54.16], ["M9", 67.16, 60.16], ["M9", 67.16, 66.16],
  ["M9", 107.16, 14.16], ["M9", 107.16, 20.16], ["M9", 107.16, 26.16],
  ["M9", 107.16, 54.16], ["M9", 107.16, 60.16], ["M9", 107.16, 66.16],
  ["M9", 147.16, 14.16], ["M9", 147.16, 20.16], ["M9", 147.16, 26.16],
  ["M9", 147.16, 54.16], ["M9", 147.16, 60.16], ["M9", 147.16, 66.16],
  ["M9", 187.16, 14.16], ["M9", 187.16, 20.16], ["M9", 187.16, 26.16],
  ["M9", 187.16, 54.16], ["M9", 187.16, 60.16], ["M9", 187.16, 66.16],
]
sources.VSS = [
  ["M9", 17.16, 34.16], ["M9", 17.16, 40.16], ["M9", 17.16, 46.16],
  ["M9", 17.16, 74.16], ["M9", 17.16, 80.16], ["M9", 17.16, 86.16],
  ["M9", 57.16, 34.16], ["M9", 57.16, 40.16], ["M9", 57.16, 46.16],
  ["M9", 57.16, 74.16], ["M9", 57.16, 80.16], ["M9", 57.16, 86.16],
  ["M9", 97.16, 34.16], ["M9", 97.16, 40.16], ["M9", 97.16, 46.16],
  ["M9", 97.16, 74.16], ["M9", 97.16, 80.16], ["M9", 97.16, 86.16],
  ["M9", 137.16, 34.16], ["M9", 137.16, 40.16], ["M9", 137.16, 46.16],
  ["M9", 137.16, 74.16], ["M9", 137.16, 80.16], ["M9", 137.16, 86.16],
  ["M9", 177.16, 34.16], ["M9", 177.16, 40.16], ["M9", 177.16, 46.16],
  ["M9", 177.16, 74.16], ["M9", 177.16, 80.16], ["M9", 177.16, 86.16],
  ["M9", 217.16, 34.16], ["M9", 217.16, 40.16], ["M9", 217.16, 46.16],
  ["M9", 217.16, 74.16], ["M9", 217.16, 80.16], ["M9", 217.16, 86.16],
]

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

