# pce at the 120 MHz grade (clk_wide 8.333 ns), on the same layout as the 144 MHz grade; every mode
# reads the same constraints as that grade's with PCE_WIDE_PERIOD set to this grade's period
include = ["signoff/pce.limits.toml", "signoff/pce_power.toml", "signoff/pce_common.toml",
  "signoff/pce_logic.toml"]
design = "design.json"

# WIDE workload power at the typical corner, from 46.4 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 32.0

[[mode]]
name = "WIDE"
sdc = ["constraints/pce_wide.sdc"]
vars = { PCE_WIDE_PERIOD = "8.333" }

[[mode]]
name = "PREC"
sdc = ["constraints/pce_prec.sdc"]
vars = { PCE_WIDE_PERIOD = "8.333" }

[[mode]]
name = "SHIFT"
sdc = ["constraints/pce_shift.sdc"]
vars = { PCE_WIDE_PERIOD = "8.333" }

[[mode]]
name = "CAPTURE"
sdc = ["constraints/pce_capture.sdc"]
vars = { PCE_WIDE_PERIOD = "8.333" }

# The clock entry's synchronizers stay on clk_wide and clk_prec in scan
# capture, and clk_fab exists there too, so they need CAPTURE entries.
[[timing.clock]]
name = ["clk_wide"]
modes = ["CAPTURE"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_prec"]
modes = ["CAPTURE"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = ["clk_fab"]
modes = ["CAPTURE"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# runs of this grade alone, on the same testbench with vectors of their own
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=table_floor_120 +vectors=tests/cases/fast",
]
