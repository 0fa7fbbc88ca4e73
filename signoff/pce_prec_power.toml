# PREC workload power

# The sign-off's power check, run on the PREC workload in PREC at clk_prec's
# period. Run it with --only power and an --out of its own; its goal is judged
# in a full run of this file, where the other goals have their figures too.
include = ["signoff/pce.toml"]
name = "pce-prec-power"

[power]
mode = "PREC"
workload = "test=workload_prec"

# 65% of release 1.1's 25.96 mW on this run (power_prec_1_1)
[[goal]]
figure = "power_mw"
max = 16.87
