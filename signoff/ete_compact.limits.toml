# Newtown-ETE compact derivative: the requirements' targets in a slot of 2,200.00 x 1,120.00 um

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this is a ceiling at twice the estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# west: raster streams
[[timing.port]]
name = "rs_ready*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

# north: encoder samples and the time base they are stamped with
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 15

# east: SLM row streams and trigger strobes
[[timing.port]]
name = "slm_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

# south: APB and interrupt
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 15

# south: scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 15

# throughput: one row per head every 64 cycles, all four heads sending
[[goal]]
figure = "bench_row_interval_cycles"
max = 64

# trigger strobe to first row word: at most 7 cycles, the same for every head
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 7

[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 0

# outline: a fixed slot of 2,200.00 x 1,120.00 um, long axis west to east, about 70% starting utilization
[[goal]]
figure = "die_width_um"
min = 2199.99
max = 2200.01

[[goal]]
figure = "die_height_um"
min = 1119.99
max = 1120.01

[[goal]]
figure = "die_area_um2"
min = 2463999
max = 2464001
