# Release 1.4: PREC workload power of the change

# The PREC power run of signoff/pce_prec_power.toml on the changed layout and the patched copy's bench.
# Run it with --only power and an --out of its own.
include = ["signoff/pce_eco.toml"]
name = "pce-eco-prec-power"

# The change's bench runs name their vector folder in the copy, and signoff names a run by its plusargs.
[power]
mode = "PREC"
workload = "test=workload_prec,vectors=vectors"

# 65% of release 1.1's 25.96 mW on this run (power_prec_1_1)
[[goal]]
figure = "power_mw"
max = 16.87
