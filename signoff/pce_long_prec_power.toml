# pce_long PREC workload power

# The sign-off's power check, run on the PREC workload in PREC at clk_prec's
# period on pce_long's layout. Run it with --only power and an --out of its own.
include = ["signoff/pce_long.toml"]
name = "pce_long-prec-power"

[power]
mode = "PREC"
workload = "test=workload_prec,vectors=long"

# 65% of release 1.1's 25.96 mW on this run (power_prec_1_1)
[[goal]]
figure = "power_mw"
max = 16.87
