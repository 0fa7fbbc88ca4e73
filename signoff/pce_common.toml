# pce: the sign-off configuration's part that both speed grades share, on the one layout
# (signoff/pce.toml at 120 MHz and signoff/pce_fast.toml at 144 MHz include it)

[files]
synth = "build/pce/synth/pce.v"
def = "build/pce/final/pce.def"
gds = "build/pce/final/pce.gds"

# the clock gate runs, on the same testbench with vectors of their own
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=sine_readback +vectors=tests/gating/vectors",
  "+test=commit_running +vectors=tests/gating/vectors",
  "+test=restart_state +vectors=tests/gating/vectors",
  "+test=range_hold +vectors=tests/gating/vectors",
]

# the first period after a restart with NOMINAL 0, in WIDE and PREC, at both grades
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=nominal_zero +vectors=tests/cases/nominal",
]

# range holds reloaded in the first frame after a core reset and in the frame in which they end
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=range_expiry +vectors=tests/cases/range",
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The feed points follow the final layout's TopMetal1 straps.
[[rebuilt]]
committed = "signoff/pce_power.toml"
built = "build/pce/final/pce_power.toml"
