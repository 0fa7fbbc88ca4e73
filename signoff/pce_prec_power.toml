# PREC workload power

# The sign-off's power check, run on the PREC workload in PREC at clk_prec's
# period. Run it with --only power,goals and an --out of its own.
include = ["signoff/pce.toml"]
name = "pce-prec-power"

[power]
mode = "PREC"
workload = "test=workload_prec"

# 65% of release 1.1's 25.96 mW on this run (power_prec_1_1)
[[goal]]
figure = "power_mw"
max = 16.87
