# PSYNC revision D0: the 130 MHz speed grade of C0, with C0's function, outline and
# pin sides. Every limit of A0 stands but the core clock, which is 130 MHz in
# function; the port budgets stay at A0's figures in ns.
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
max_delay_ns = 7.692

# clocks: core at 130 MHz in function, the front end as A0's
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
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

# C0's outline: at most 5,310,000 um2, width over height 3.8 to 4.2
[[goal]]
figure = "d0_die_area_um2"
value = "die_area_um2"
max = 5310000

[[goal]]
figure = "d0_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.8
max = 4.2
