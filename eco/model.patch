diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -55,6 +55,10 @@
      - bound
    * - configuration word accepted to its effect in the core
      - 10 to 170 ns
+   * - SPACING_COUNT word accepted to the clear
+     - 2 to 6 core cycles
+   * - frame presented to its capture edge
+     - -1 to 3 core cycles
    * - one write word on the configuration link
      - 40 to 320 ns
    * - one read on the configuration link
@@ -98,6 +102,12 @@
        reference length
    * - a packet stopped by a reset after it entered the queue whole
      - not counted as lost
+   * - a frame dropped at a core edge that a clear's window holds
+     - the count is unknown until the next clear, and the builder refuses
+       to read it
+   * - a SPACING_COUNT write in flight at a fabric reset
+     - allowed only while the count is 0, where both outcomes agree; a
+       frame dropped before the core holds leaves the count unknown
    * - frames, table writes and packets while test_mode is 1
      - the memories stay idle, so the delay line and the queue keep their
        old words and a table write does not land; the builder refuses a
diff -ruN a/model/bench.py b/model/bench.py
--- a/model/bench.py
+++ b/model/bench.py
@@ -55,6 +55,12 @@
 ARRIVAL_MARGIN = 500.0
 TEST_CHANGE = 200.0
 
+# A SPACING_COUNT write clears the count at one core edge three to five core
+# cycles after its word is taken. Both windows below, in core cycles, are one
+# cycle wider on each side than that bound and than the capture edge of a frame.
+CLEAR_EDGE = (2, 6)
+CAPTURE_EDGE = (-1, 3)
+
 
 class Ambiguous(Exception):
     """The run as written has an outcome that depends on timing inside the block."""
@@ -122,6 +128,7 @@
         self.posted = posted
         self.clear_of_frame = False
         self.item = None
+        self.count_clear = None
 
     def sensitive(self):
         if self.kind == "write":
@@ -175,6 +182,7 @@
         self.test = False
         self.queue_epoch = 0
         self.queue_doubt = {}
+        self.open_clears = []
 
     @property
     def period(self):
@@ -208,7 +216,8 @@
                 raise Ambiguous("frame %.0f ns after a mode switch" % (time - switch.early))
 
         window = Window(time + FRAME_WINDOW[0] * self.period, time + FRAME_WINDOW[1] * self.period)
-        self._apply_config(window)
+        capture = Window(time + CAPTURE_EDGE[0] * self.period, time + CAPTURE_EDGE[1] * self.period)
+        self._apply_config(window, capture=capture)
         self._advance(time + self.period - self.now)
         self.last_frame = time
         self.last_frame_window = window
@@ -233,7 +242,19 @@
         else:
             raise Ambiguous("frame spacing of %s to %s cycles is not decided" % (low, high))
         self.current_frame = time
-        return self.core.present(samples, flags, since)
+        accepted = self.core.present(samples, flags, since)
+        if accepted is False:
+            self._count_drop(capture)
+        return accepted
+
+    def _count_drop(self, capture):
+        """Decide a dropped frame against the SPACING_COUNT clears applied so far."""
+        for clear in self.open_clears:
+            if capture.late < clear.early:
+                raise Ambiguous("dropped frame before a SPACING_COUNT clear that was applied ahead of it")
+            if capture.early <= clear.late:
+                self.core.spacing_known = False
+        self.open_clears = [clear for clear in self.open_clears if clear.late >= capture.early]
 
     def idle(self, count):
         self.stim.append(COMMAND_IDLE << 24 | count)
@@ -286,6 +307,8 @@
                 posted.accepts.append(accept)
                 request = Request("write", (address + offset) & 0xFFFF, word, accept,
                                   accept.shift(*effect), posted, effect[1])
+                if request.address == ADDR_SPACING_COUNT:
+                    request.count_clear = accept.shift(CLEAR_EDGE[0] * self.period, CLEAR_EDGE[1] * self.period)
                 self._clear(request)
                 posted.requests.append(request)
                 self.config.append(request)
@@ -360,6 +383,12 @@
         self.stim.append(COMMAND_MODE << 24 | mode)
         switch = Window(self.now, self.now + SWITCH_SETTLE)
         self._apply_config(switch)
+
+        # A clear that the switch stops lands once the new clock runs.
+        resumed = switch.late + CLEAR_EDGE[1] * CLOCK_PERIOD[mode]
+        for clear in self.open_clears + [request.count_clear for request in self.config if request.count_clear]:
+            if clear.late >= switch.early:
+                clear.late = max(clear.late, resumed)
         for item in self.items:
             if not item.done and item.written is not None and item.written.late > self.now:
                 item.written = item.written.shift(0.0, SWITCH_DRAIN_DELAY)
@@ -470,6 +499,7 @@
         # domains
         if core:
             self.core.core_reset()
+            self.open_clears = []
             self.capture_uncertain_until = release + 10 * period
         if fabric and not core:
             self.holds.append((hold, Window(release + 20 + 2 * period, release + 40 + 6 * period)))
@@ -507,7 +537,8 @@
                 continue
             if request.accept.early > block.late:
                 continue
-            if request.effect.late < hold.early:
+            landed = request.count_clear or request.effect
+            if landed.late < hold.early:
                 self._apply(request)
                 continue
             if request.kind == "read":
@@ -520,6 +551,11 @@
                 raise Ambiguous("write of %08x to %04x in flight at a fabric reset changes the register"
                                 % (request.value, request.address))
 
+            # A clear in flight may still land until the core holds, so a
+            # frame dropped before then leaves the count unknown.
+            if not core and request.count_clear:
+                self.open_clears.append(Window(request.count_clear.early, max(request.count_clear.late, hold.late)))
+
     def _preserves(self, request):
         address = request.address
         for mode in (WIDE, PREC):
@@ -535,6 +571,8 @@
             return request.value & 3 == 0
         if address == ADDR_RANGE_HOLD:
             return request.value & 0xFFFF == self.core.range_hold
+        if address == ADDR_SPACING_COUNT:
+            return self.core.spacing_known and self.core.spacing_count == 0
         return True
 
     def settle(self, margin=ARRIVAL_MARGIN + 100.0):
@@ -562,6 +600,8 @@
     def _apply(self, request):
         if request.kind == "write":
             self.core.write(request.address, request.value)
+            if request.count_clear:
+                self.open_clears.append(Window(request.count_clear.early, request.count_clear.late))
             return
         words = self.core.read_response(request.address, request.value)
         port = request.effect.shift(RESPONSE_PORT[0] * self.period, RESPONSE_PORT[1] * self.period)
@@ -578,12 +618,15 @@
         window = self.last_frame_window
         request.clear_of_frame = window is None or request.effect.early > window.late
 
-    def _apply_config(self, window, before_only=False):
-        """Apply the requests that may take effect before the event in window."""
+    def _apply_config(self, window, before_only=False, capture=None):
+        """Apply the requests that may take effect before the event in window.
+        A clear that certainly lands after the frame captured in capture waits."""
         while self.config:
             request = self.config[0]
             if window is not None and request.effect.early > window.late:
                 break
+            if capture is not None and request.count_clear and request.count_clear.early > capture.late:
+                break
             if before_only and request.effect.late >= window.early:
                 break
             if request.sensitive():
@@ -713,6 +756,9 @@
             request.accept = self._before(request.accept.rebase(start))
             request.effect = request.effect.rebase(start)
             request.effect.late = min(request.effect.late, request.accept.late + request.effect_bound)
+            if request.count_clear:
+                request.count_clear = request.count_clear.rebase(start)
+        self.open_clears = [clear.rebase(start) for clear in self.open_clears]
         for posted in self.posted:
             posted.accepts = [self._before(accept.rebase(start)) for accept in posted.accepts]
         self.link_free = self.link_free.rebase(start)
diff -ruN a/model/pce_model.py b/model/pce_model.py
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -39,7 +39,7 @@
 OP_WRITE = 1
 OP_READ = 2
 
-BLOCK_ID = 0x50434501
+BLOCK_ID = 0x50434502
 ADDR_ID = 0x0000
 ADDR_CONTROL = 0x0001
 ADDR_COMMIT = 0x0002
@@ -318,6 +318,7 @@
         self.control = 0
         self.range_hold = 1024
         self.spacing_count = 0
+        self.spacing_known = True
         self.shadow = {mode: self._reset_bank(mode) for mode in (WIDE, PREC)}
         self.active = {mode: list(self.shadow[mode]) for mode in (WIDE, PREC)}
         self.sequence = 0
@@ -369,6 +370,8 @@
         if address == ADDR_RANGE_HOLD:
             return self.range_hold
         if address == ADDR_SPACING_COUNT:
+            if not self.spacing_known:
+                raise ModelError("SPACING_COUNT read after a clear that may have met a dropped frame")
             return self.spacing_count
         for mode in (WIDE, PREC):
             for base, bank in ((SHADOW_BASE[mode], self.shadow[mode]),
@@ -421,6 +424,10 @@
         if address == ADDR_RANGE_HOLD:
             self.range_hold = data & 0xFFFF
             return
+        if address == ADDR_SPACING_COUNT:
+            self.spacing_count = 0
+            self.spacing_known = True
+            return
         for mode in (WIDE, PREC):
             base = SHADOW_BASE[mode]
             if base <= address < base + BANK_WORDS:
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -1,6 +1,7 @@
 # Test vectors for the pce testbench
 
 import argparse
+import importlib.util
 import os
 import sys
 import time
@@ -9,9 +10,9 @@
 
 from bench import Bench  # noqa: E402
 from pce_model import (  # noqa: E402
-    ACTIVE_BASE, ADDR_COMMIT, ADDR_CONTROL, ADDR_ID, ADDR_SPACING_COUNT, ADDR_STATUS, BANK_OFFSET,
-    LENGTH_LIMIT, PREC, SAMPLE_MAX, SAMPLE_MIN, SHADOW_BASE, SINE_BASE, TABLE_WORDS, WIDE, butterworth_lowpass,
-    delay_for, sine_table,
+    ACTIVE_BASE, ADDR_COMMIT, ADDR_CONTROL, ADDR_ID, ADDR_RANGE_HOLD, ADDR_SPACING_COUNT, ADDR_STATUS,
+    BANK_OFFSET, LENGTH_LIMIT, PREC, SAMPLE_MAX, SAMPLE_MIN, SHADOW_BASE, SINE_BASE, TABLE_WORDS, WIDE,
+    butterworth_lowpass, delay_for, sine_table,
 )
 from signals import Stream, power_system  # noqa: E402
 from vector_format import check_expected, check_stimulus, render, store  # noqa: E402
@@ -120,6 +121,9 @@
 
 PASS_THROUGH = (65536, 0, 0, 0, 0)
 
+# Addresses one bit away from SPACING_COUNT, none of which may clear it
+COUNT_NEIGHBOURS = (0x0004, 0x0007, 0x000D, 0x0015, 0x0025, 0x0045, 0x0085, 0x0105, 0x0205, 0x0405, 0x0805, 0x1005)
+
 # y[n] = y[n-1] + x[n], in the filter's units of 1/64 sample
 INTEGRATOR = (1024, 0, 0, -65536, 0)
 
@@ -191,6 +195,7 @@
         stream.pause(2000)
     boundary(stream)
     boundary(stream)
+    switching_appended(bench, stream)
     bench.end()
     return bench
 
@@ -300,6 +305,7 @@
     stream.frames(20)
     stream.pause(1000)
     read_registers(bench)
+    config_appended(bench, stream)
     bench.end()
     return bench
 
@@ -398,6 +404,7 @@
     pulses.low(2)
     bench.idle(100)
     sync_point(bench, ADDR_SPACING_COUNT)
+    limits_appended(bench, pulses)
     bench.end()
     return bench
 
@@ -432,6 +439,8 @@
         bench.read(SINE_BASE + 32 * (index % 16), 32)
     boundary(stream)
     boundary(stream)
+    queue_full_appended(bench, stream)
+    gating_run(bench, "restart_state")
     bench.end()
     return bench
 
@@ -493,6 +502,10 @@
     boundary(stream)
     boundary(stream)
     boundary(stream)
+    if core and not fabric:
+        resets_core_appended(bench, stream)
+    elif fabric and not core:
+        resets_fabric_appended(bench, stream)
     bench.end()
     return bench
 
@@ -580,6 +593,7 @@
         stream.frame(gap=1)
         boundary(stream)
     boundary(stream)
+    fabric_reset_drain_appended(bench, stream)
     bench.end()
     return bench
 
@@ -632,10 +646,282 @@
     bench.settle()
     bench.read(SINE_BASE, 8)
     bench.wait_response()
+    saturation(bench, pulses)
     bench.end()
     return bench
 
 
+# spacing count clear
+
+def read_count(bench):
+    # After a reset region the packet count is not known, so wait by time.
+    if bench.skipped:
+        bench.read(ADDR_SPACING_COUNT)
+        bench.settle()
+    else:
+        sync_point(bench, ADDR_SPACING_COUNT)
+
+
+def drop_frames(source, count):
+    """One accepted frame, then count frames one cycle apart, all dropped."""
+    source.frame()
+    for _ in range(count):
+        source.frame(gap=1)
+
+
+def clear_count(bench, data=0):
+    bench.write(ADDR_SPACING_COUNT, data)
+
+
+def clear_and_count(bench, source, before, after, data=0):
+    """Read, clear and read the count, then count drops from 0."""
+    drop_frames(source, before)
+    bench.idle_ns(1000)
+    read_count(bench)
+    clear_count(bench, data)
+    read_count(bench)
+    drop_frames(source, after)
+    bench.idle_ns(1000)
+    read_count(bench)
+
+
+def other_writes(bench, source, drops):
+    """Writes near SPACING_COUNT that leave it, each followed by a read."""
+    drop_frames(source, drops)
+    bench.idle_ns(1000)
+    read_count(bench)
+    for address in COUNT_NEIGHBOURS:
+        if address == ADDR_RANGE_HOLD:
+            value = bench.core.range_hold
+        elif SINE_BASE <= address < SINE_BASE + TABLE_WORDS:
+            value = TABLE[address - SINE_BASE]
+        else:
+            value = 0x0000FFFF
+        bench.write(address, value)
+        read_count(bench)
+
+
+def clear_in_burst(bench, source, frames):
+    """Frames on every core cycle from the word's acceptance until well past
+    the clear, so that a drop meets the clear's edge. The count is then not
+    known, and a second clear away from any frame makes it known again."""
+    clear_count(bench, 0x5A5A5A5A)
+    bench.wait_link()
+    for _ in range(frames):
+        source.frame(gap=1)
+    bench.idle_ns(1000)
+    clear_count(bench)
+    read_count(bench)
+
+
+def quiet(bench):
+    """Wait for every packet so far. The response to a read of ID comes after
+    every earlier read, which the builder's link timing cannot promise after
+    a long run of reads."""
+    bench.idle_ns(2000)
+    if not bench.skipped:
+        sync_point(bench)
+    bench.settle()
+
+
+def fresh_start(bench):
+    """Return to WIDE and reset the core, as at the start of a run."""
+    quiet(bench)
+    if bench.mode != WIDE:
+        bench.set_mode(WIDE)
+        bench.idle_ns(2000)
+    bench.reset(core=True)
+
+
+_gating = None
+
+
+def gating_run(bench, name):
+    """Append one of the clock gate runs after a fresh start."""
+    global _gating
+    if _gating is None:
+        spec = importlib.util.spec_from_file_location("gating_vectors", os.path.join(ROOT, "tests", "gating", "vectors.py"))
+        _gating = importlib.util.module_from_spec(spec)
+        spec.loader.exec_module(_gating)
+    fresh_start(bench)
+    getattr(_gating, name + "_steps")(bench)
+
+
+def config_appended(bench, stream):
+    quiet(bench)
+
+    # clear in WIDE while measuring
+    clear_and_count(bench, stream, 7, 4, 0xFFFFFFFF)
+    clear_in_burst(bench, stream, 30)
+
+    # RANGE_HOLD with every bit 1, then 0, read back
+    for value in (0xFFFF, 0x0000, 1024):
+        bench.write(ADDR_RANGE_HOLD, value)
+        sync_point(bench, ADDR_RANGE_HOLD)
+    gating_run(bench, "sine_readback")
+
+
+def threshold_edges(pulses, high, low):
+    """With the pass-through filter a sample crosses at HYST_HIGH and not one
+    below it, and arms the detector one below HYST_LOW and not at it."""
+    pulses.low(3)
+    pulses.frame(sync=high - 1)
+    pulses.low(2)
+    pulses.frame(sync=high)
+    pulses.low(2, sync=low)
+    pulses.frame(sync=high)
+    pulses.frame(sync=low - 1)
+    pulses.low(2, sync=high - 1)
+    pulses.frame(sync=high)
+    pulses.low(4)
+
+
+def limits_appended(bench, pulses):
+    quiet(bench)
+
+    # both thresholds to the sample, in PREC
+    threshold_edges(pulses, 1000, -1000)
+    bench.idle(100)
+
+    # other writes, then a clear in PREC
+    other_writes(bench, pulses, 3)
+    clear_and_count(bench, pulses, 5, 6)
+    clear_in_burst(bench, pulses, 50)
+    gating_run(bench, "range_hold")
+
+
+def queue_full_appended(bench, stream):
+    quiet(bench)
+
+    # Run the shortest period on until the sequence number passes 256.
+    while bench.core.sequence < 260:
+        boundary(stream)
+
+    # Stall the link and fill the queue so that the last result fits with no
+    # entry to spare. Each round moves the queue's pointers on by 259
+    # entries, so that 16 rounds meet every value of their low four bits.
+    for _ in range(16):
+        stream.pause(500)
+        bench.read(ADDR_ID, 3)
+        bench.wait_response()
+        bench.settle()
+        bench.ready(2)
+        boundary(stream)
+        boundary(stream)
+        stream.frames(6)
+        bench.read(SINE_BASE, 32)
+        boundary(stream)
+        stream.frames(6)
+        bench.read(SINE_BASE + 32, 19)
+        boundary(stream)
+        boundary(stream)
+        boundary(stream)
+        stream.frames(3)
+        stream.pause(500)
+        bench.ready(0)
+        bench.settle()
+
+
+def switching_appended(bench, stream):
+    quiet(bench)
+
+    # clear posted just ahead of each switch
+    for mode in (PREC, WIDE):
+        drop_frames(stream, 6)
+        stream.pause(1000)
+        read_count(bench)
+        clear_count(bench, 0x00010001)
+        bench.set_mode(mode)
+        stream.pause(2000)
+        read_count(bench)
+        drop_frames(stream, 3)
+        stream.pause(1000)
+        read_count(bench)
+    gating_run(bench, "commit_running")
+
+
+def resets_core_appended(bench, stream):
+    quiet(bench)
+
+    # clear in flight at a core reset, then drops with RUN at 0
+    drop_frames(stream, 5)
+    stream.pause(1000)
+    read_count(bench)
+    clear_count(bench)
+    bench.idle(6)
+    bench.reset(core=True)
+    read_count(bench)
+    clear_and_count(bench, stream, 4, 2)
+
+
+def resets_fabric_appended(bench, stream):
+    quiet(bench)
+
+    # a clear that lands before the core sees the fabric reset
+    drop_frames(stream, 5)
+    stream.pause(1000)
+    read_count(bench)
+    clear_count(bench)
+    bench.idle(14)
+    bench.reset(fabric=True, core=False)
+    read_count(bench)
+    drop_frames(stream, 2)
+    stream.pause(1000)
+    read_count(bench)
+
+    # The fabric reset lands while the RANGE_HOLD word is passed to the
+    # core, so the bridge drops the SPACING_COUNT word behind it.
+    bench.write(ADDR_RANGE_HOLD, [bench.core.range_hold, 0x0000BEEF])
+    bench.idle(4)
+    bench.reset(fabric=True, core=False)
+    read_count(bench)
+
+
+def fabric_reset_drain_appended(bench, stream):
+    quiet(bench)
+
+    # a clear in flight at a fabric reset, with the count already 0
+    stream.pause(1000)
+    clear_count(bench)
+    read_count(bench)
+    clear_count(bench)
+    bench.idle(4)
+    bench.reset(fabric=True, core=False)
+    stream.pause(1000)
+    read_count(bench)
+    drop_frames(stream, 3)
+    stream.pause(1000)
+    read_count(bench)
+
+
+def saturation(bench, pulses):
+    quiet(bench)
+
+    # Stop the measurement, so that the frames count for their spacing alone.
+    bench.write(ADDR_CONTROL, 0)
+    sync_point(bench, ADDR_CONTROL)
+    clear_count(bench)
+    read_count(bench)
+
+    # A frame on every cycle drops all but every twelfth.
+    pulses.frame()
+    while bench.core.spacing_count < 0xFFFE:
+        pulses.frame(gap=1)
+
+    # read 0xFFFE, then 0xFFFF, and 0xFFFF again after more drops
+    for more in (0, 1, 11):
+        drop_frames(pulses, more)
+        bench.idle_ns(1000)
+        read_count(bench)
+
+    # clear from the saturated count
+    clear_count(bench)
+    read_count(bench)
+    drop_frames(pulses, 2)
+    bench.idle_ns(1000)
+    read_count(bench)
+
+
 RUNS = [
     workload_wide,
     workload_prec,
diff -ruN a/tests/cases/packets.toml b/tests/cases/packets.toml
--- a/tests/cases/packets.toml
+++ b/tests/cases/packets.toml
@@ -12,7 +12,7 @@
 [read_reset]
 address = 0x0000
 count = 6
-words = [0x20080000, 0x50434501, 0x00000000, 0x00000000, 0x00000000, 0x00000400, 0x00000000, 0x00000000]
+words = [0x20080000, 0x50434502, 0x00000000, 0x00000000, 0x00000000, 0x00000400, 0x00000000, 0x00000000]
 
 # Writes to the WIDE shadow bank and what reads back from it.
 [bank]
diff -ruN a/tests/gating/vectors.py b/tests/gating/vectors.py
--- a/tests/gating/vectors.py
+++ b/tests/gating/vectors.py
@@ -74,6 +74,12 @@
 
 def sine_readback():
     bench = Bench("sine_readback", "sine table read back with RUN at 0 and while WIDE measures")
+    sine_readback_steps(bench)
+    bench.end()
+    return bench
+
+
+def sine_readback_steps(bench):
     bench.ready(0)
     runs.load_table(bench)
 
@@ -91,12 +97,16 @@
         bench.read(SINE_BASE + first, READ_MAX_WORDS)
     runs.boundary(stream)
     runs.boundary(stream)
-    bench.end()
-    return bench
 
 
 def commit_running():
     bench = Bench("commit_running", "commits of the running and the other bank in mid-period")
+    commit_running_steps(bench)
+    bench.end()
+    return bench
+
+
+def commit_running_steps(bench):
     bench.ready(0)
     runs.load_table(bench)
     first = runs.tuned_bank(WIDE, FUNDAMENTAL, 400e3, nominal=50, min_period=12)
@@ -146,12 +156,16 @@
     runs.boundary(stream)
     runs.boundary(stream)
     runs.boundary(stream)
-    bench.end()
-    return bench
 
 
 def restart_state():
     bench = Bench("restart_state", "restarts of a ringing sync filter, each followed by a quiet sync channel")
+    restart_state_steps(bench)
+    bench.end()
+    return bench
+
+
+def restart_state_steps(bench):
     bench.ready(0)
     runs.load_table(bench)
 
@@ -203,8 +217,6 @@
     stream.frames(3)
     signal.held = None
     stream.frames(60)
-    bench.end()
-    return bench
 
 
 def set_range_hold(bench, frames):
@@ -218,6 +230,12 @@
 
 def range_hold():
     bench = Bench("range_hold", "overrange holds of zero to five frames, channel 1 first and then every channel")
+    range_hold_steps(bench)
+    bench.end()
+    return bench
+
+
+def range_hold_steps(bench):
     bench.ready(0)
     pulses = runs.Pulses(bench)
 
@@ -248,8 +266,6 @@
         pulses.frame(flags=0xFF)
         pulses.low(frames + 2)
     runs.sync_point(bench, ADDR_RANGE_HOLD)
-    bench.end()
-    return bench
 
 
 RUNS = [sine_readback, commit_running, restart_state, range_hold]
diff -ruN a/tests/model/test_registers.py b/tests/model/test_registers.py
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -47,13 +47,24 @@
     core = pce_model.Core(WIDE)
     for address in (0x0000, 0x0002, 0x0003, 0x0005, 0x0008, 0x0030, 0x0040):
         core.write(address, 0xFFFFFFFF)
-    assert core.read(0x0000) == 0x50434501
+    assert core.read(0x0000) == 0x50434502
     assert core.read(0x0002) == 0
     assert core.read(0x0005) == 0
     assert core.read(0x0030) == 0
     assert core.read(0x0047) == 1
 
 
+def test_spacing_count_write_clears():
+    core = pce_model.Core(WIDE)
+    core.spacing_count = 0xFFFF
+    core.write(0x0004, 7)
+    core.write(0x0006, 7)
+    assert core.read(0x0005) == 0xFFFF
+    core.write(0x0005, 0x1234)
+    assert core.read(0x0005) == 0
+    assert core.read(0x0004) == 7
+
+
 def test_lost_packets_are_counted():
     case = PACKETS["lost"]
     bank = {"DELAY": 1, "NOMINAL": 10, "MIN_PERIOD": 6, "MAX_PERIOD": 100}
