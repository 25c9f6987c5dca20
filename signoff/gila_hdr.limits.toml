# Gila-HDR block limits: the specification's targets, all at the slow corner
# (1.08 V, 125 C), with hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this is a ceiling of twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 85 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

# scan shift, 20 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# sensor-receiver streams, west edge, abutting
[[timing.port]]
name = ["lexp_*", "sexp_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
load_ff = 10

# tone-mapper stream, east edge, across a channel
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
load_ff = 50

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20

# every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# 1080p60 with blanking at two pixels per clock needs 87.4% of cycles
[[goal]]
figure = "bench_throughput_pct"
min = 87.4

# outline fixed at RTL freeze: die 3288.96 x 1598.94 um (core 3268.80 x 1576.26 um)
[[goal]]
figure = "die_area_um2"
min = 5258800
max = 5258900
