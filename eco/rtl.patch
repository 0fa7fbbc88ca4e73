diff -ru a/rtl/cells/pce_revision.v b/rtl/cells/pce_revision.v
--- a/rtl/cells/pce_revision.v
+++ b/rtl/cells/pce_revision.v
@@ -1,8 +1,8 @@
 // Revision cells of pce_revision
 
 // Each bit has a tie-high and a tie-low cell side by side, and its net is
-// joined to one of them in Metal2: bit 0 to the high cell, bits 1 to 7 to
-// the low cell. The cell left over drives a spare net of its own, so that
+// joined to one of them: bit 1 to the high cell, bits 0 and 2 to 7 to the
+// low cell. The cell left over drives a spare net of its own, so that
 // the layout gives both pins a pad for a later metal change. Synthesis links
 // this netlist into its output in place of the black box.
 module pce_revision (
@@ -11,8 +11,8 @@
 
   output [7:0] revision;
 
-  wire bit0_spare_low;
-  wire bit1_spare_high;
+  wire bit0_spare_high;
+  wire bit1_spare_low;
   wire bit2_spare_high;
   wire bit3_spare_high;
   wire bit4_spare_high;
@@ -20,20 +20,20 @@
   wire bit6_spare_high;
   wire bit7_spare_high;
 
-  // bit 0, high
+  // bit 0, low
   sg13g2_tiehi bit0_high (
-    .L_HI(revision[0])
+    .L_HI(bit0_spare_high)
   );
   sg13g2_tielo bit0_low (
-    .L_LO(bit0_spare_low)
+    .L_LO(revision[0])
   );
 
-  // bit 1, low
+  // bit 1, high
   sg13g2_tiehi bit1_high (
-    .L_HI(bit1_spare_high)
+    .L_HI(revision[1])
   );
   sg13g2_tielo bit1_low (
-    .L_LO(revision[1])
+    .L_LO(bit1_spare_low)
   );
 
   // bit 2, low
diff -ru a/rtl/pce.sv b/rtl/pce.sv
--- a/rtl/pce.sv
+++ b/rtl/pce.sv
@@ -55,6 +55,7 @@
   logic [FRAME_BITS-1:0] frame_data;
   logic                  frame_dropped_before;
   logic [15:0]           spacing_count;
+  logic                  spacing_clear;
 
   // running bank and control
   logic signed [17:0]     cfg_b0;
@@ -208,6 +209,7 @@
     .frame_take(frame_take),
     .frame_data(frame_data),
     .frame_dropped_before(frame_dropped_before),
+    .spacing_clear(spacing_clear),
     .spacing_count(spacing_count)
   );
 
@@ -484,6 +486,7 @@
     .status_filled(status_filled),
     .status_in_period(status_in_period),
     .spacing_count(spacing_count),
+    .spacing_clear(spacing_clear),
     .cfg_b0(cfg_b0),
     .cfg_b1(cfg_b1),
     .cfg_b2(cfg_b2),
diff -ru a/rtl/pce_capture.sv b/rtl/pce_capture.sv
--- a/rtl/pce_capture.sv
+++ b/rtl/pce_capture.sv
@@ -13,6 +13,7 @@
   output logic                  frame_take,
   output logic [FRAME_BITS-1:0] frame_data,
   output logic                  frame_dropped_before,
+  input  logic                  spacing_clear,
   output logic [15:0]           spacing_count
 );
 
@@ -67,15 +68,25 @@
     end
   end
 
-  // count drops, saturating
+  // Count drops, saturating. A write of the count clears it, and a drop in
+  // the same cycle is counted, so that no drop is lost to the clear.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       spacing_count <= '0;
+    end else if (spacing_clear) begin
+      spacing_count <= {15'd0, frame_dropped};
     end else if (frame_dropped && spacing_count != 16'hFFFF) begin
       spacing_count <= spacing_count + 16'd1;
     end
   end
 
+  // assert the count after a clear
+  clear_with_drop : assert property (@(posedge clk) disable iff (!rst_n)
+    spacing_clear && frame_dropped |=> spacing_count == 16'd1);
+
+  clear_without_drop : assert property (@(posedge clk) disable iff (!rst_n)
+    spacing_clear && !frame_dropped |=> spacing_count == 16'd0);
+
   // assert the frame spacing
   for (genvar k = 1; k < WIDE_SPACING; k++) begin : g_spacing_check
     assert property (@(posedge clk) not (frame_take ##k frame_take));
diff -ru a/rtl/pce_config.sv b/rtl/pce_config.sv
--- a/rtl/pce_config.sv
+++ b/rtl/pce_config.sv
@@ -17,6 +17,7 @@
   input  logic                          status_filled,
   input  logic                          status_in_period,
   input  logic [15:0]                   spacing_count,
+  output logic                          spacing_clear,
   output logic signed [17:0]            cfg_b0,
   output logic signed [17:0]            cfg_b1,
   output logic signed [17:0]            cfg_b2,
@@ -273,6 +274,7 @@
   assign write_control = register_write & (request_address == ADDR_CONTROL);
   assign write_commit = register_write & (request_address == ADDR_COMMIT);
   assign write_range_hold = register_write & (request_address == ADDR_RANGE_HOLD);
+  assign spacing_clear = register_write & (request_address == ADDR_SPACING_COUNT);
   assign write_wide = register_write & (request_address[15:4] == ADDR_WIDE_SHADOW[15:4]);
   assign write_prec = register_write & (request_address[15:4] == ADDR_PREC_SHADOW[15:4]);
   assign commit_wide = write_commit & request_data[0];
diff -ru a/rtl/pce_revision.sv b/rtl/pce_revision.sv
--- a/rtl/pce_revision.sv
+++ b/rtl/pce_revision.sv
@@ -7,6 +7,6 @@
   output logic [7:0] revision
 );
 
-  assign revision = 8'h01;
+  assign revision = 8'h02;
 
 endmodule
