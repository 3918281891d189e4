# BONHAM-MPD eight-channel derivative sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size about 150,000 cells at 8 channels, as measured at trial synthesis; twice that as the ceiling
cells = 300000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

# fabric clock, functional, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# ingress from the decimator, south edge
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 20

# chain and timestamp to and from abutted sibling instances
[[timing.port]]
name = ["chain_*", "ts_*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
load_ff = 10

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20

# scan tester interface during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock drivers
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sg13g2_buf_8"

# every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput of the testbench workload: two samples per channel every 15 clocks, 8 channels
[[goal]]
figure = "bench_channel_samples_per_15_clocks"
min = 16

# outline frozen with the derivative's floorplan: 1334.88 by 3991.68 um from 62% utilization
[[goal]]
figure = "die_area_um2"
min = 5328404
max = 5328424
