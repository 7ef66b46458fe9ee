# PSYNC preamble pilot synchronizer, revision A0
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 18.084
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# FFT carriers and bootstrap signaling, north
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# results to the equalizer, south
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# configuration packets, east
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 30

# front-end corrections, west, against clk_fe
[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 8.1]
driver = "sg13g2_buf_2"
load_ff = 20

# scan shift at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# search time of a full 32K preamble, normalized to the six passes of 32 lanes
[[goal]]
figure = "search_cycles_six_passes"
value = "bench_search_cycles * 6 / bench_search_passes"
max = 42000

# outline frozen at RTL freeze: 52% starting utilization, die 5,099.52 x 1,281.42 um
[[goal]]
figure = "die_area_um2"
max = 6534630
