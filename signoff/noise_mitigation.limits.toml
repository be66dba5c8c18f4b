kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# functional port budgets

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cln_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "eqe_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rmd_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "wht_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan shift and stuck-at capture at 25 MHz

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads in every mode

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and latency, from the sustained run, in advancing cycles

[[goal]]
figure = "bench_symbol_cycles"
min = 4096
max = 4096

[[goal]]
figure = "bench_sample_latency"
min = 1
max = 4

[[goal]]
figure = "bench_tone_latency"
min = 1
max = 6

# outline frozen at RTL freeze: the L's bounding box, 2,076.00 x 1,383.48 um

[[goal]]
figure = "die_area_um2"
min = 2872100
max = 2872105
