Release 1.3 RTL change: lines counted only within a frame, and a dropped window pending until its last beat.
Applied with patch -p1 to a copy of the sources, after the patches of release 1.1.

--- a/rtl/btk_core.sv
+++ b/rtl/btk_core.sv
@@ -157,6 +157,7 @@
   logic                                lb_overflow;
   logic                                lb_window_active;
   logic                                lb_dropped;
+  logic                                lb_dropped_end;
 
   // readout
   logic                  readout_busy;
@@ -358,7 +359,7 @@
     .pixel_window_start (px_valid & px_sow),
     .pixel_window_end   (px_valid & px_eow),
     .pixel_abort        (px_abort),
-    .window_complete    (lb_eow | lb_dropped),
+    .window_complete    (lb_eow | lb_dropped_end),
     .report_sent        (report_sent),
     .window_done        (report_sent),
     .last_labels        (last_labels[7:0]),
@@ -548,7 +549,8 @@
     .label_count      (label_count),
     .lb_overflow      (lb_overflow),
     .lb_window_active (lb_window_active),
-    .lb_dropped       (lb_dropped)
+    .lb_dropped       (lb_dropped),
+    .lb_dropped_end   (lb_dropped_end)
   );
 
   moments u_moments (
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -54,7 +54,8 @@
   output logic [7:0]                           label_count,
   output logic                                 lb_overflow,
   output logic                                 lb_window_active,
-  output logic                                 lb_dropped
+  output logic                                 lb_dropped,
+  output logic                                 lb_dropped_end
 );
 
   // window acceptance
@@ -74,10 +75,15 @@
     if (!rst_n) begin
       window_accepted <= 1'b0;
       lb_dropped <= 1'b0;
+      lb_dropped_end <= 1'b0;
       after_eol <= 1'b0;
       first_row <= 1'b0;
     end else begin
       lb_dropped <= bg_valid & !abort & bg_first & readout_busy;
+      // A dropped window's beats are discarded here, at the labeler's input,
+      // so it has passed the labeler with its last beat, as a window that is
+      // taken has with lb_eow.
+      lb_dropped_end <= bg_valid & !abort & bg_eow & !take;
       if (abort) begin
         window_accepted <= 1'b0;
       end else if (bg_valid & bg_first) begin
--- a/rtl/pix_port.sv
+++ b/rtl/pix_port.sv
@@ -121,7 +121,12 @@
   logic [12:0] col_count;
   logic [12:0] row_count;
   logic        window_open;
+  logic        line_valid;
 
+  // A line is pix_lval high within a frame: with pix_fval low, pix_lval is
+  // ignored, so a line that starts before the frame starts at the frame's
+  // first edge and a pulse in the blanking is no line.
+  assign line_valid = pad_fval && pad_lval;
   assign frame_start = pad_fval && !fval_previous && sensor_ready && run_sync;
   assign frame_end = !pad_fval && frame_active;
 
@@ -135,7 +140,7 @@
       row_count <= '0;
     end else begin
       fval_previous <= pad_fval;
-      lval_previous <= pad_lval;
+      lval_previous <= line_valid;
 
       // a reset can end inside a frame, so wait for fval low first
       if (pad_sampled && !pad_fval) begin
@@ -148,7 +153,7 @@
         frame_active <= 1'b0;
       end
 
-      if (!pad_lval) begin
+      if (!line_valid) begin
         col_count <= '0;
       end else if (col_count != '1) begin
         col_count <= col_count + 1'b1;
@@ -156,7 +161,7 @@
 
       if (!pad_fval) begin
         row_count <= '0;
-      end else if (lval_previous && !pad_lval && row_count != '1) begin
+      end else if (lval_previous && !line_valid && row_count != '1) begin
         row_count <= row_count + 1'b1;
       end
     end
@@ -197,7 +202,7 @@
   // An edge with pix_fval low carries no pixel, even with pix_lval high, so the
   // frame has ended there and a window that was open is abandoned.
   assign in_frame = (pad_fval && frame_active) || frame_start;
-  assign in_window = in_frame && pad_lval
+  assign in_window = in_frame && line_valid
                   && (row_count >= {1'b0, use_row_first}) && (row_count <= use_row_last)
                   && (col_count >= {1'b0, use_col_first}) && (col_count <= use_col_last);
   assign is_sow = (row_count == {1'b0, use_row_first}) && (col_count == {1'b0, use_col_first});
@@ -213,7 +218,7 @@
   logic abandon;
 
   assign window_pixel = in_window && (window_open || (is_sow && run_sync));
-  assign line_short = lval_previous && !pad_lval && (col_count <= col_last);
+  assign line_short = lval_previous && !line_valid && (col_count <= col_last);
   assign abandon = window_open && (frame_end || line_short);
 
   // write stage
