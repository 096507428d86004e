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
# Bumps of the integration notes, five feed points along the M9 strap under each 10 um pad
sources.VDD = [
  ["M9", 7.16, 3.16], ["M9", 7.16, 5.16], ["M9", 7.16, 7.16], ["M9", 7.16, 9.16], ["M9", 7.16, 11.16],
  ["M9", 7.16, 35.16], ["M9", 7.16, 37.16], ["M9", 7.16, 39.16], ["M9", 7.16, 41.16], ["M9", 7.16, 43.16],
  ["M9", 7.16, 67.16], ["M9", 7.16, 69.16], ["M9", 7.16, 71.16], ["M9", 7.16, 73.16], ["M9", 7.16, 75.16],
  ["M9", 37.16, 3.16], ["M9", 37.16, 5.16], ["M9", 37.16, 7.16], ["M9", 37.16, 9.16], ["M9", 37.16, 11.16],
  ["M9", 37.16, 35.16], ["M9", 37.16, 37.16], ["M9", 37.16, 39.16], ["M9", 37.16, 41.16], ["M9", 37.16, 43.16],
  ["M9", 37.16, 67.16], ["M9", 37.16, 69.16], ["M9", 37.16, 71.16], ["M9", 37.16, 73.16], ["M9", 37.16, 75.16],
  ["M9", 67.16, 3.16], ["M9", 67.16, 5.16], ["M9", 67.16, 7.16], ["M9", 67.16, 9.16], ["M9", 67.16, 11.16],
  ["M9", 67.16, 35.16], ["M9", 67.16, 37.16], ["M9", 67.16, 39.16], ["M9", 67.16, 41.16], ["M9", 67.16, 43.16],
  ["M9", 67.16, 67.16], ["M9", 67.16, 69.16], ["M9", 67.16, 71.16], ["M9", 67.16, 73.16], ["M9", 67.16, 75.16],
  ["M9", 97.16, 3.16], ["M9", 97.16, 5.16], ["M9", 97.16, 7.16], ["M9", 97.16, 9.16], ["M9", 97.16, 11.16],
  ["M9", 97.16, 35.16], ["M9", 97.16, 37.16], ["M9", 97.16, 39.16], ["M9", 97.16, 41.16], ["M9", 97.16, 43.16],
  ["M9", 97.16, 67.16], ["M9", 97.16, 69.16], ["M9", 97.16, 71.16], ["M9", 97.16, 73.16], ["M9", 97.16, 75.16],
  ["M9", 127.16, 3.16], ["M9", 127.16, 5.16], ["M9", 127.16, 7.16], ["M9", 127.16, 9.16], ["M9", 127.16, 11.16],
  ["M9", 127.16, 35.16], ["M9", 127.16, 37.16], ["M9", 127.16, 39.16], ["M9", 127.16, 41.16], ["M9", 127.16, 43.16],
  ["M9", 127.16, 67.16], ["M9", 127.16, 69.16], ["M9", 127.16, 71.16], ["M9", 127.16, 73.16], ["M9", 127.16, 75.16],
  ["M9", 157.16, 3.16], ["M9", 157.16, 5.16], ["M9", 157.16, 7.16], ["M9", 157.16, 9.16], ["M9", 157.16, 11.16],
  ["M9", 157.16, 35.16], ["M9", 157.16, 37.16], ["M9", 157.16, 39.16], ["M9", 157.16, 41.16], ["M9", 157.16, 43.16],
  ["M9", 157.16, 67.16], ["M9", 157.16, 69.16], ["M9", 157.16, 71.16], ["M9", 157.16, 73.16], ["M9", 157.16, 75.16],
  ["M9", 187.16, 3.16], ["M9", 187.16, 5.16], ["M9", 187.16, 7.16], ["M9", 187.16, 9.16], ["M9", 187.16, 11.16],
  ["M9", 187.16, 35.16], ["M9", 187.16, 37.16], ["M9", 187.16, 39.16], ["M9", 187.16, 41.16], ["M9", 187.16, 43.16],
  ["M9", 187.16, 67.16], ["M9", 187.16, 69.16], ["M9", 187.16, 71.16], ["M9", 187.16, 73.16], ["M9", 187.16, 75.16],
  ["M9", 217.16, 3.16], ["M9", 217.16, 5.16], ["M9", 217.16, 7.16], ["M9", 217.16, 9.16], ["M9", 217.16, 11.16],
  ["M9", 217.16, 35.16], ["M9", 217.16, 37.16], ["M9", 217.16, 39.16], ["M9", 217.16, 41.16], ["M9", 217.16, 43.16],
  ["M9", 217.16, 67.16], ["M9", 217.16, 69.16], ["M9", 217.16, 71.16], ["M9", 217.16, 73.16], ["M9", 217.16, 75.16],
]
sources.VSS = [
  ["M9", 14.66, 19.16], ["M9", 14.66, 21.16], ["M9", 14.66, 23.16], ["M9", 14.66, 25.16], ["M9", 14.66, 27.16],
  ["M9", 14.66, 51.16], ["M9", 14.66, 53.16], ["M9", 14.66, 55.16], ["M9", 14.66, 57.16], ["M9", 14.66, 59.16],
  ["M9", 14.66, 83.16], ["M9", 14.66, 85.16], ["M9", 14.66, 87.16], ["M9", 14.66, 89.16], ["M9", 14.66, 91.16],
  ["M9", 44.66, 19.16], ["M9", 44.66, 21.16], ["M9", 44.66, 23.16], ["M9", 44.66, 25.16], ["M9", 44.66, 27.16],
  ["M9", 44.66, 51.16], ["M9", 44.66, 53.16], ["M9", 44.66, 55.16], ["M9", 44.66, 57.16], ["M9", 44.66, 59.16],
  ["M9", 44.66, 83.16], ["M9", 44.66, 85.16], ["M9", 44.66, 87.16], ["M9", 44.66, 89.16], ["M9", 44.66, 91.16],
  ["M9", 74.66, 19.16], ["M9", 74.66, 21.16], ["M9", 74.66, 23.16], ["M9", 74.66, 25.16], ["M9", 74.66, 27.16],
  ["M9", 74.66, 51.16], ["M9", 74.66, 53.16], ["M9", 74.66, 55.16], ["M9", 74.66, 57.16], ["M9", 74.66, 59.16],
  ["M9", 74.66, 83.16], ["M9", 74.66, 85.16], ["M9", 74.66, 87.16], ["M9", 74.66, 89.16], ["M9", 74.66, 91.16],
  ["M9", 104.66, 19.16], ["M9", 104.66, 21.16], ["M9", 104.66, 23.16], ["M9", 104.66, 25.16], ["M9", 104.66, 27.16],
  ["M9", 104.66, 51.16], ["M9", 104.66, 53.16], ["M9", 104.66, 55.16], ["M9", 104.66, 57.16], ["M9", 104.66, 59.16],
  ["M9", 104.66, 83.16], ["M9", 104.66, 85.16], ["M9", 104.66, 87.16], ["M9", 104.66, 89.16], ["M9", 104.66, 91.16],
  ["M9", 134.66, 19.16], ["M9", 134.66, 21.16], ["M9", 134.66, 23.16], ["M9", 134.66, 25.16], ["M9", 134.66, 27.16],
  ["M9", 134.66, 51.16], ["M9", 134.66, 53.16], ["M9", 134.66, 55.16], ["M9", 134.66, 57.16], ["M9", 134.66, 59.16],
  ["M9", 134.66, 83.16], ["M9", 134.66, 85.16], ["M9", 134.66, 87.16], ["M9", 134.66, 89.16], ["M9", 134.66, 91.16],
  ["M9", 164.66, 19.16], ["M9", 164.66, 21.16], ["M9", 164.66, 23.16], ["M9", 164.66, 25.16], ["M9", 164.66, 27.16],
  ["M9", 164.66, 51.16], ["M9", 164.66, 53.16], ["M9", 164.66, 55.16], ["M9", 164.66, 57.16], ["M9", 164.66, 59.16],
  ["M9", 164.66, 83.16], ["M9", 164.66, 85.16], ["M9", 164.66, 87.16], ["M9", 164.66, 89.16], ["M9", 164.66, 91.16],
  ["M9", 194.66, 19.16], ["M9", 194.66, 21.16], ["M9", 194.66, 23.16], ["M9", 194.66, 25.16], ["M9", 194.66, 27.16],
  ["M9", 194.66, 51.16], ["M9", 194.66, 53.16], ["M9", 194.66, 55.16], ["M9", 194.66, 57.16], ["M9", 194.66, 59.16],
  ["M9", 194.66, 83.16], ["M9", 194.66, 85.16], ["M9", 194.66, 87.16], ["M9", 194.66, 89.16], ["M9", 194.66, 91.16],
  ["M9", 224.66, 19.16], ["M9", 224.66, 21.16], ["M9", 224.66, 23.16], ["M9", 224.66, 25.16], ["M9", 224.66, 27.16],
  ["M9", 224.66, 51.16], ["M9", 224.66, 53.16], ["M9", 224.66, 55.16], ["M9", 224.66, 57.16], ["M9", 224.66, 59.16],
  ["M9", 224.66, 83.16], ["M9", 224.66, 85.16], ["M9", 224.66, 87.16], ["M9", 224.66, 89.16], ["M9", 224.66, 91.16],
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

