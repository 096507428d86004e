# Viviers-CCS compact derivative sign-off limits
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells at 512 slots; this is the ceiling
cells = 100000

# Core clock at 800 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# APB clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Step descriptors, 35% of the core period
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# Rail completions, 40%
[[timing.port]]
name = "cmpl*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Rail issue, 45%
[[timing.port]]
name = "issue*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Step reports, 40%
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# APB, 40% of the APB period
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis: 1.5 mW a two-port bank, 1.0 mW a single-port step table
# The 512-slot size uses 64x64 banks.
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

# One chunk issued per cycle in the sustained workload
[[goal]]
figure = "bench_issue_per_kcycle"
min = 1000

# At most nine cycles from a receive completion to the dependent issue
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# Eight completions per cycle into eight different banks
[[goal]]
figure = "bench_completions_per_kcycle"
min = 8000

# Outline: at most 80% of A0's die of 22,219.5 um2, core 2.5:1 inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 17776
