diff -ruN a/tb/pce_tb.sv b/tb/pce_tb.sv
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -53,6 +53,18 @@
   localparam int CORE_RESET_EDGES = 6;
   localparam int RELEASE_EDGES = 2;
 
+  // spacing count
+  // A write of SPACING_COUNT clears the count at one core edge three to five core cycles after its word is
+  // taken; the window below is one edge wider on each side. A read may sample the count at any edge from
+  // two after its command word until its response arrives.
+  localparam logic [15:0] SPACING_COUNT_ADDRESS = 16'h0005;
+  localparam int COUNT_FIRST_EDGE = 2;
+  localparam int COUNT_LAST_EDGE = 6;
+  localparam int COUNT_LIMIT = 'hFFFF;
+  localparam int WIDE_SPACING = 12;
+  localparam int PREC_SPACING = 40;
+  localparam int LONG_AGO = 1 << 20;
+
   localparam int ERROR_LIMIT = 20;
 
   // ports
@@ -170,6 +182,26 @@
   int core_edges_since_reset = 0;
   int range_checks = 0;
 
+  // count model: the count lies between count_low and count_high, and count_kept is its value if a clear
+  // in flight at a fabric reset does not land
+  int count_low = 0;
+  int count_high = 0;
+  int count_kept = 0;
+  logic count_known = 1'b1;
+  int frame_age = LONG_AGO;
+  logic frame_age_exact = 1'b1;
+  logic clear_pending = 1'b0;
+  logic clear_certain = 1'b1;
+  logic clear_clean = 1'b1;
+  longint clear_first;
+  longint clear_last;
+  longint count_read_first [$];
+  int count_read_low [$];
+  int count_read_high [$];
+  logic count_read_known [$];
+  logic count_reads_off = 1'b0;
+  int count_checks = 0;
+
   // receiver
   int packets_received = 0;
   int packets_compared = 0;
@@ -538,7 +570,7 @@
     if (!finished) begin
       finished = 1'b1;
       $display("packets: %0d received, %0d compared, %0d in reset regions, %0d aborted, %0d cut by a fabric reset", packets_received, packets_compared, packets_skipped, packets_aborted, packets_cut);
-      $display("core cycles: %0d, range bits compared: %0d", core_cycles, range_checks);
+      $display("core cycles: %0d, range bits compared: %0d, count reads compared: %0d", core_cycles, range_checks, count_checks);
       if (next_expected < expected_packets)
         $display("next expected packet %0d, header %h, has not arrived", next_expected + 1, expected[expected_start[next_expected]]);
       if (errors == 0)
@@ -749,6 +781,9 @@
         config_discarding = 1'b0;
       end
 
+      if (rst_fab_n == 1'b0)
+        count_fabric_reset();
+
       // A RANGE_HOLD write still in flight at a fabric reset may or may not have landed.
       if (rst_fab_n == 1'b0 && range_hold_pending) begin
         range_hold_pending = 1'b0;
@@ -780,8 +815,13 @@
         config_discarding = 1'b0;
     end else if (config_word_index == 0) begin
       config_command = word;
+      if (word[31:28] == 4'd2 && word[15:0] <= SPACING_COUNT_ADDRESS
+          && int'(word[15:0]) + int'(word[20:16]) >= int'(SPACING_COUNT_ADDRESS))
+        count_read_taken();
     end else if (config_command[31:28] == 4'd1) begin
       address = config_command[15:0] + 16'(config_word_index - 1);
+      if (address == SPACING_COUNT_ADDRESS)
+        count_clear_taken();
       if (address == RANGE_HOLD_ADDRESS) begin
         range_hold = int'(word[15:0]);
         range_hold_known = 1'b1;
@@ -974,6 +1014,10 @@
         report_error($sformatf("packet %0d: aborted trailer %h without a core reset", packets_received, trailer));
     end
 
+    if (header[31:28] == 4'd2 && !aborted && packet_length == stated && header[15:0] <= SPACING_COUNT_ADDRESS
+        && int'(header[15:0]) + stated - 2 > int'(SPACING_COUNT_ADDRESS))
+      count_response(packet_words[1 + int'(SPACING_COUNT_ADDRESS - header[15:0])]);
+
     if (header[31:28] == 4'd1 && !aborted && packet_length == RESULT_WORDS) begin
       result_time.push_back(packet_start);
       result_length.push_back(int'(packet_words[1][20:0]));
@@ -1141,6 +1185,7 @@
       for (int k = 0; k < 8; k++)
         range_count[k] = 0;
       core_edges_since_reset = 0;
+      count_core_reset();
       return;
     end
 
@@ -1180,6 +1225,145 @@
     end
     range_lag1_bit = range_bit;
     range_lag1_known = range_known;
+
+    count_edge(core_edges_since_reset >= CORE_SETTLE_EDGES && !switching, switching);
+  endtask
+
+  // Note a SPACING_COUNT write as the parser takes it.
+  task automatic count_clear_taken();
+    if (clear_pending) begin
+      count_known = 1'b0;
+      clear_clean = 1'b0;
+    end
+    clear_pending = 1'b1;
+    clear_certain = 1'b1;
+    clear_first = core_cycles + COUNT_FIRST_EDGE;
+    clear_last = core_cycles + COUNT_LAST_EDGE;
+  endtask
+
+  // Note a read that includes SPACING_COUNT as the parser takes it.
+  task automatic count_read_taken();
+    count_read_first.push_back(core_cycles + COUNT_FIRST_EDGE);
+    count_read_low.push_back(COUNT_LIMIT);
+    count_read_high.push_back(0);
+    count_read_known.push_back(count_known);
+  endtask
+
+  // Stop comparing count reads once a reset may have dropped one, because its response can no longer be paired.
+  task automatic count_reads_lost();
+    if (count_read_first.size() > 0 && !count_reads_off) begin
+      count_reads_off = 1'b1;
+      $display("[%t] a reset met a read of SPACING_COUNT; later count reads are not checked", $realtime);
+    end
+  endtask
+
+  task automatic count_core_reset();
+    count_reads_lost();
+    count_low = 0;
+    count_high = 0;
+    count_kept = 0;
+    count_known = 1'b1;
+    frame_age = LONG_AGO;
+    frame_age_exact = 1'b1;
+    clear_pending = 1'b0;
+  endtask
+
+  // A clear in flight at a fabric reset may or may not land before the core holds.
+  task automatic count_fabric_reset();
+    count_reads_lost();
+    if (clear_pending) begin
+      clear_certain = 1'b0;
+      count_high = count_kept;
+      if (clear_last < core_cycles + COUNT_LAST_EDGE)
+        clear_last = core_cycles + COUNT_LAST_EDGE;
+    end
+  endtask
+
+  // Widen the pending reads by the count before and after an edge.
+  task automatic count_sample_reads();
+    for (int i = 0; i < count_read_first.size(); i++)
+      if (core_cycles >= count_read_first[i]) begin
+        if (count_low < count_read_low[i])
+          count_read_low[i] = count_low;
+        if (count_high > count_read_high[i])
+          count_read_high[i] = count_high;
+        count_read_known[i] = count_read_known[i] && count_known;
+      end
+  endtask
+
+  // Follow the count over one core edge: a clear in its window, then the frame taken at the edge.
+  task automatic count_edge(input logic settled, input logic switching);
+    int spacing;
+    logic dropped;
+    logic uncertain;
+
+    count_sample_reads();
+
+    // A clear that a switch stops lands once the core clock runs again.
+    if (clear_pending && switching && clear_last < core_cycles + COUNT_LAST_EDGE)
+      clear_last = core_cycles + COUNT_LAST_EDGE;
+
+    // clear window
+    if (clear_pending && core_cycles == clear_first && clear_certain)
+      count_high = 0;
+    if (clear_pending && core_cycles >= clear_last) begin
+      count_low = 0;
+      if (clear_certain) begin
+        count_kept = count_high;
+        count_known = count_known || clear_clean;
+      end
+      clear_pending = 1'b0;
+      clear_clean = 1'b1;
+    end
+
+    // frame at this edge
+    spacing = core_mode ? PREC_SPACING : WIDE_SPACING;
+    if (frame_age < LONG_AGO)
+      frame_age++;
+    if (smp_valid === 1'b1) begin
+      dropped = frame_age < spacing;
+      uncertain = dropped && !(settled && frame_age_exact);
+      if (uncertain) begin
+        count_known = 1'b0;
+        clear_clean = 1'b0;
+      end else if (dropped) begin
+        if (count_low < COUNT_LIMIT)
+          count_low++;
+        if (count_high < COUNT_LIMIT)
+          count_high++;
+        if (count_kept < COUNT_LIMIT)
+          count_kept++;
+      end
+      if (!dropped || uncertain) begin
+        frame_age = 0;
+        frame_age_exact = settled && !uncertain;
+      end
+    end
+
+    count_sample_reads();
+  endtask
+
+  // Compare a read of SPACING_COUNT with the count model.
+  task automatic count_response(input logic [31:0] value);
+    int low;
+    int high;
+    logic known;
+
+    if (count_reads_off)
+      return;
+    if (count_read_first.size() == 0) begin
+      report_error($sformatf("read response with SPACING_COUNT %h and no read of it pending", value));
+      return;
+    end
+    low = count_read_low.pop_front();
+    high = count_read_high.pop_front();
+    known = count_read_known.pop_front();
+    void'(count_read_first.pop_front());
+    if (!known)
+      return;
+    count_checks++;
+    if (value > 32'(high) || value < 32'(low))
+      report_error($sformatf("SPACING_COUNT read %0d, the drops at the ports give %0d to %0d", value, low, high));
   endtask
 
 endmodule
