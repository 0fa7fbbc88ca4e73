# pce_long at the 120 MHz grade (clk_wide 8.333 ns), its one grade

include = ["signoff/pce_long.limits.toml", "signoff/pce_long_power.toml", "signoff/pce_logic.toml"]
design = "design_long.json"

[files]
synth = "build/pce_long/synth/pce.v"
def = "build/pce_long/final/pce.def"
gds = "build/pce_long/final/pce.gds"

# WIDE workload power at the typical corner. pce's 32.0 mW goal grows by the three delay SRAMs' share as
# the power check counts it: release 2.1's delay SRAM power scaled by the Liberty's write and read energy,
# 202.7 pJ a frame against 148.9 pJ for the 512x64, adds about 0.16 mW.
[[goal]]
figure = "power_mw"
max = 32.2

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

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# clock gate runs, with vectors of pce_long's own
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=sine_readback +vectors=tests/cases/long/gating",
  "+test=commit_running +vectors=tests/cases/long/gating",
  "+test=restart_state +vectors=tests/cases/long/gating",
  "+test=range_hold +vectors=tests/cases/long/gating",
]

# the first period after a restart with NOMINAL 0, in WIDE and PREC
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=nominal_zero_long +vectors=tests/cases/nominal",
]

# range holds reloaded in the first frame after a core reset and in the frame in which they end, on pce's
# vectors, whose words are pce_long's as well
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=range_expiry +vectors=tests/cases/range",
]

# Planted faults of the delay line, in copies of the project (tests/faults). Each must fail the testbench
# at 8.333 ns: the read capture assertion, or, where the patch also takes that assertion out, the packets
# through the 1024x64 wrapper's output model.

[[fault]]
name = "delay_read_early"
patch = "tests/faults/delay_read_early.patch"
fails = "bench"

[[fault]]
name = "delay_read_early_unchecked"
patch = "tests/faults/delay_read_early_unchecked.patch"
fails = "bench"

[[fault]]
name = "delay_read_after_write"
patch = "tests/faults/delay_read_after_write.patch"
fails = "bench"

# The feed points follow pce_long's final TopMetal1 straps.
[[rebuilt]]
committed = "signoff/pce_long_power.toml"
built = "build/pce_long/final/pce_power.toml"
