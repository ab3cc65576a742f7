deliberate test bug: the residual dy takes bit 16 of the prediction as its sign
A fault for the sign-off's faults check, applied with patch -p1 to a copy of the project; the bench must fail on it.

--- a/rtl/track_assoc.sv
+++ b/rtl/track_assoc.sv
@@ -71,7 +71,7 @@
   // residual against the prediction
   always_ff @(posedge clk) begin
     dx <= {3'b0, spot_zx} - {px[17], px};
-    dy <= {3'b0, spot_zy} - {py[17], py};
+    dy <= {3'b0, spot_zy} - {py[16], py};
   end
 
   // distance, gate and nearest spot
