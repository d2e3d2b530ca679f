# Komarno-PBC sign-off limits, from the specification
kind = "block"
kit = "asap7"
# planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
# the block's share of the 3% per rail: the GPU top's grid above the M9 feed points takes the other 1.2%
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# vertex stream, the tiler abuts
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# write and descriptor ports, the fabric hub is one block away
[[timing.port]]
name = ["axi_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# macro power, estimates since the models carry none
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# throughput, input cycles per vertex on the all-unique workload at eight lanes
[[goal]]
figure = "bench_cycles_per_vertex"
max = 3.25

# outline fixed at RTL freeze: 339.12 x 169.56 um die, 2:1 with the long side south, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 57500
max = 57503
