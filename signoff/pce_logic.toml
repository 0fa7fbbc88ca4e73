# Crossings, latches and scan ports of pce and pce_long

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
