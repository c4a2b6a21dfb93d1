# Kangaroo-TNR sign-off limits

kind = "block"
kit = "sky130hd"

# Planned size is about 36,000 cells; the bar is twice that, since
# synthesis settings alone move the count by half.
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Static IR drop counts 5 mW for each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Clocks
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "mrg_out_*"
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_merged_mpixels_per_s"
min = 75.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at RTL freeze: the die that 46% starting utilization gives,
# 3,780.28 x 1,732.64 um
[[goal]]
figure = "die_area_um2"
max = 6.56e6
