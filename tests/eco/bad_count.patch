deliberate test bug: a clear drops the frame dropped in its own cycle

--- a/rtl/pce_capture.sv
+++ b/rtl/pce_capture.sv
@@ -74,7 +74,7 @@
     if (!rst_n) begin
       spacing_count <= '0;
     end else if (spacing_clear) begin
-      spacing_count <= {15'd0, frame_dropped};
+      spacing_count <= '0;
     end else if (frame_dropped && spacing_count != 16'hFFFF) begin
       spacing_count <= spacing_count + 16'd1;
     end
