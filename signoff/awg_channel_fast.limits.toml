# Digby-AWG drive channel, 1.25 GHz speed grade: the released block at a faster converter clock,
# pin-compatible with it, at the same margins, port delays and outline
kind = "block"
kit = "asap7"

# ceiling: twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop: the specification's figures scaled by the clock ratio 10/9, rounded up
[power]
macro_mw = { fakeram_256x64 = 1.34, fakeregfile_64x64 = 0.56, fakeram_32x46 = 0.34 }

# functional clocks: 1.25 GHz, 625 MHz, 312.5 MHz; 25 ps setup uncertainty on clk_dac, 3% elsewhere
[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift, dividers bypassed
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# east converter interface, the same delays as the released block
[[timing.port]]
name = ["dac_i*", "dac_q*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mon_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# west sync and trigger, on clk_dac
[[timing.port]]
name = ["sync", "trig_valid", "trig_index*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["trig_ready"]
modes = ["func"]
output_ns = [0.0, 0.4]

# west APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.5]

# west scan
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# drivers and loads; the east edge abuts the converter interface
[[timing.port]]
name = ["dac_i*", "dac_q*"]
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput and calibration loop latency, from the bench
[[goal]]
figure = "bench_min_dac_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_cal_latency_q_cycles"
max = 6

# the released block's outline, so that either grade fits the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 22700
