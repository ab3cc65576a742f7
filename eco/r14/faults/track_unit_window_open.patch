deliberate test bug: the window summary closes the window in every cycle without a spot, not at tr_done
A fault for the sign-off's faults check, applied with patch -p1 to a copy of the project; the bench must fail on it.

--- a/rtl/track_unit.sv
+++ b/rtl/track_unit.sv
@@ -351,7 +351,7 @@
     end else begin
       if (sp_valid || sp_end) begin
         window_open <= 1'b1;
-      end else if (tr_done) begin
+      end else if (!(tr_done)) begin
         window_open <= 1'b0;
       end
       if (sp_end) begin
