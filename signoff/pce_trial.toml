# Trial metal-only change of release 2.0's base, not released

# The patched copy of the sources, its reference synthesis and the changed layout come from make trial-layout
# in build/trial, and -D trial=FOLDER points at another build. The configuration judges the change's function
# and layout, not its power.
include = ["signoff/pce.limits.toml"]
design = "$trial/design.json"

[vars]
trial = "build/trial"

# a metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Exactly the nets that the change file names; make trial-nets fails when the two differ.
[[goal]]
figure = "nets_rerouted"
max = 60

[files]
synth = "$trial/reference/pce.v"
def = "$trial/final/pce.def"
gds = "$trial/final/pce.gds"

# The DEF does not draw TopVia2 or TopMetal2, so the list stops at TopMetal1.
[frozen]
start = "$trial/final/base.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change of release 2.0's base: cells, fill, places, pins, outline and the top metal stay as the base has them"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "WIDE"
sdc = ["constraints/pce_wide.sdc"]

[[mode]]
name = "PREC"
sdc = ["constraints/pce_prec.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/pce_shift.sdc"]

[[mode]]
name = "CAPTURE"
sdc = ["constraints/pce_capture.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["WIDE", "PREC"]
reason = "asserted at once, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["SHIFT", "CAPTURE"]
reason = "in test the pins drive the resets directly, timed on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["mode_prec"]
gated_by = ["u_clock_entry.u_wide_sync.second", "u_clock_entry.u_prec_sync.second"]
reason = "outside pin, into the clock entry's own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_entry.u_wide_sync.second", "u_clock_entry.u_prec_sync.second"]
gated_by = ["mode_prec"]
reason = "each gate enable into the other side's synchronizer, and the PREC enable into the core's mode synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_parser.cfg_request"]
reason = "configuration request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_parser.cfg_address", "u_parser.cfg_data", "u_parser.cfg_write"]
reason = "held stable until the acknowledge returns, read after the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_acknowledge"]
reason = "configuration acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.read_gray"]
reason = "queue pointers in Gray code, one step per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.second_stage", "u_reset.u_fab_reset_sync.second_stage", "u_reset.core_hold", "u_reset.fab_hold"]
reason = "reset and hold states into the other domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the chain that starts in the fabric tree enters the core tree"

[[allow]]
what = "latch"
names = ["u_clock_entry.u_wide_hold.u_cell", "u_clock_entry.u_prec_hold.u_cell"]
reason = "the clock entry's enable latches, open while their source clock is low, so that each gate's enable changes only while the gate holds its output"

