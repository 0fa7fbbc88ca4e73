# pce_long: the specification's limits for the long-delay derivative.
# Three 1024x64 delay SRAMs, DELAY up to 960 frames, at the 120 MHz grade only;
# every clock, port budget and throughput goal as in pce.limits.toml.

kind = "block"
kit = "ihp-sg13g2"

# planned size about 30,000 cells; this is a ceiling at twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode; setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk_wide"]
modes = ["WIDE", "PREC", "SHIFT", "CAPTURE"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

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
# (5.42 ns WIDE, 7.93 ns PREC)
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

# outline: a 1.6:1 die at 52% starting utilization (cells, spares and SRAMs over the core);
# release 2.1's netlist with spares (1.385 mm2) and the three larger SRAMs (+0.342 mm2)
# give about 3.33 mm2 of core and a 3.41 mm2 die; rows, sites and the netlist move it by about 1%
[[goal]]
figure = "die_area_um2"
min = 3360000
max = 3460000
