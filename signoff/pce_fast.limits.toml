# pce_fast: the specification's limits for the faster speed grade.
# clk_wide at 144 MHz (12 MS/s at 12 core cycles a frame); every other clock,
# bar and goal as in pce.limits.toml, and one layout meets both grades.

kind = "block"
kit = "ihp-sg13g2"

# planned size about 30,000 cells; this is a ceiling at twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode; setup uncertainty 3% of the period, rounded up
[[timing.clock]]
name = ["clk_wide"]
modes = ["WIDE", "PREC", "SHIFT", "CAPTURE"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.209]

[[timing.clock]]
name = ["clk_prec"]
modes = ["WIDE", "PREC", "SHIFT", "CAPTURE"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = ["clk_fab"]
modes = ["WIDE", "PREC", "SHIFT", "CAPTURE"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["SHIFT", "CAPTURE"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample interface, west edge, on the core clock: 65% of the period
# (4.51 ns WIDE, 7.93 ns PREC)
[[timing.port]]
name = ["smp_*"]
modes = ["WIDE", "PREC"]
input_pct = [0, 65]
output_pct = [0, 65]

# packet links, east edge, on clk_fab
[[timing.port]]
name = ["pkt_*"]
modes = ["WIDE", "PREC"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan test, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["SHIFT", "CAPTURE"]
optional = true
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = ["clk_wide", "clk_prec", "clk_fab", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput, from the testbench's sustained workload
[[goal]]
figure = "bench_wide_frame_cycles"
max = 12

[[goal]]
figure = "bench_prec_frame_cycles"
max = 40

# the outline of pce.limits.toml: the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
min = 2660000
max = 2700000
