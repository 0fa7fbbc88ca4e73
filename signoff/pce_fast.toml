# pce at the 144 MHz grade (clk_wide 6.944 ns), on the same layout as the 120 MHz grade. The design file
# of its own gives clk_wide's period, at which the testbench, gate-level runs, mutants and the power
# workload run; every mode reads the same constraints with PCE_WIDE_PERIOD set to that period.
include = ["signoff/pce_fast.limits.toml", "signoff/pce_power.toml", "signoff/pce_common.toml",
  "signoff/pce_logic.toml"]
design = "design_fast.json"

# WIDE workload power at the typical corner: the 120 MHz grade's 32.0 mW at the same energy a frame
[[goal]]
figure = "power_mw"
max = 38.4

[[mode]]
name = "WIDE"
sdc = ["constraints/pce_wide.sdc"]
vars = { PCE_WIDE_PERIOD = "6.944" }

[[mode]]
name = "PREC"
sdc = ["constraints/pce_prec.sdc"]
vars = { PCE_WIDE_PERIOD = "6.944" }

[[mode]]
name = "SHIFT"
sdc = ["constraints/pce_shift.sdc"]
vars = { PCE_WIDE_PERIOD = "6.944" }

[[mode]]
name = "CAPTURE"
sdc = ["constraints/pce_capture.sdc"]
vars = { PCE_WIDE_PERIOD = "6.944" }

# runs of this grade alone, on the same testbench with vectors of their own
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=link_floor +vectors=tests/cases/fast",
  "+test=link_short +vectors=tests/cases/fast +lost_at_least=1",
  "+test=switching_fast +vectors=tests/cases/fast",
  "+test=table_floor +vectors=tests/cases/fast",
]

# Planted faults of release 2.1's assertions and schedules and of the clock gate assertions, in copies of
# the project (tests/faults). At 144 MHz each fails the testbench on an assertion, or on the packets where
# the patch takes its assertion out or no assertion states the rule (pce verification).

[[fault]]
name = "late_crossing"
patch = "tests/faults/late_crossing.patch"
fails = "bench"

[[fault]]
name = "late_clear"
patch = "tests/faults/late_clear.patch"
fails = "bench"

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

[[fault]]
name = "phase_early_capture"
patch = "tests/faults/phase_early_capture.patch"
fails = "bench"

[[fault]]
name = "phase_early_capture_unchecked"
patch = "tests/faults/phase_early_capture_unchecked.patch"
fails = "bench"

[[fault]]
name = "phase_request_spacing"
patch = "tests/faults/phase_request_spacing.patch"
fails = "bench"

[[fault]]
name = "phase_request_spacing_unchecked"
patch = "tests/faults/phase_request_spacing_unchecked.patch"
fails = "bench"

[[fault]]
name = "phase_stale_sums"
patch = "tests/faults/phase_stale_sums.patch"
fails = "bench"

[[fault]]
name = "phase_sum_gate"
patch = "tests/faults/phase_sum_gate.patch"
fails = "bench"

[[fault]]
name = "biquad_sample_clear"
patch = "tests/faults/biquad_sample_clear.patch"
fails = "bench"

[[fault]]
name = "delay_write_gate_late"
patch = "tests/faults/delay_write_gate_late.patch"
fails = "bench"

[[fault]]
name = "packer_remaining_gate_lower"
patch = "tests/faults/packer_remaining_gate_lower.patch"
fails = "bench"

[[fault]]
name = "packer_upper_gate_start"
patch = "tests/faults/packer_upper_gate_start.patch"
fails = "bench"

[[fault]]
name = "packer_header_clear"
patch = "tests/faults/packer_header_clear.patch"
fails = "bench"

[[fault]]
name = "phase_issue_gate_early"
patch = "tests/faults/phase_issue_gate_early.patch"
fails = "bench"

[[fault]]
name = "range_hold_gate_flags"
patch = "tests/faults/range_hold_gate_flags.patch"
fails = "bench"

[[fault]]
name = "queue_read_gate_early"
patch = "tests/faults/queue_read_gate_early.patch"
fails = "bench"
