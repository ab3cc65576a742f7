Testbench change: a track whose y prediction passes 65535 and then meets a spot inside GATE, and TRACK_CLEAR written while a window's spots are associated, both at the end of the tracks run.
Applied with patch -p1 to a copy of the release 1.3 sources. The RTL, the model and the other runs are unchanged.

--- a/tb/btk_tb.sv
+++ b/tb/btk_tb.sv
@@ -149,6 +149,7 @@
   int worst_latency = 0;
   int last_latency = 0;
   int latency_slack = 0;
+  realtime report_start_time = 0.0;
 
   // errors and the end of a run
 
@@ -280,6 +281,7 @@
     realtime first_time;
     length = u_monitor.lengths.pop_front();
     first_time = u_monitor.first_times.pop_front();
+    report_start_time = first_time;
     for (int i = 0; i < length; i++)
       got.push_back(u_monitor.words.pop_front());
     compared++;
@@ -1385,7 +1387,8 @@
     finish_run();
   endtask
 
-  // tracks: start, follow, conflict, full slots, drop, clear, border pixel
+  // tracks: start, follow, conflict, full slots, drop, clear, border pixel,
+  // a prediction past 65535 and a clear during a window
 
   function automatic void beacons(input int rows [$], input int cols [$], input int level = 110);
     scn.fill(level, 3);
@@ -1515,10 +1518,138 @@
           fail($sformatf("border pixels started track %0d in the model", t));
     end
     drain_reports();
+    tracks_far_prediction();
+    tracks_clear_in_window();
     check_regs(0, 21);
     finish_run();
   endtask
 
+  // One beacon gives its track a velocity toward larger y, and the track
+  // coasts until py passes 65535, which needs bit 16 of the 18-bit signed
+  // prediction. A spot in row 21 is then about 63,000 from py, inside a GATE
+  // just below the saturated distance of 65535.
+  task automatic tracks_far_prediction();
+    bit [31:0] words [$];
+    int rows [$];
+    int cols [$];
+    int coasts;
+    int far_py;
+
+    reg_write(REG_CTRL, 32'h11);
+    words = '{32'hFF00, 32'd255, 32'd255, 32'd15};
+    spi_write(SPACE_REGS, REG_GATE, words);
+    u_sensor.frame_gap = 40;
+    rows = '{2};
+    cols = '{30};
+    beacons(rows, cols);
+    send_window();
+    rows = '{21};
+    beacons(rows, cols);
+    send_window();
+
+    // coast in small windows
+    set_window_size(8, 8);
+    rows.delete();
+    cols.delete();
+    coasts = 0;
+    while (model.track_active[0] && model.track_py[0] <= 65535 && coasts < 15) begin
+      beacons(rows, cols);
+      send_window();
+      coasts++;
+    end
+    far_py = model.track_py[0];
+    if (!model.track_active[0] || far_py <= 65535 || far_py > 131071)
+      fail($sformatf("far prediction: track 0 active %b with py %0d after %0d coasting windows",
+                     model.track_active[0], far_py, coasts));
+
+    // the spot that track 0 must hold
+    set_window_size(64, 24);
+    rows = '{21};
+    cols = '{30};
+    beacons(rows, cols);
+    send_window();
+    if (!model.track_active[0] || model.track_coast[0] || model.track_active[1])
+      fail($sformatf("far prediction: the spot missed track 0 in the model (py was %0d)", far_py));
+    $display("far prediction: py %0d after %0d coasting windows, spot held by track 0", far_py, coasts);
+    drain_reports();
+  endtask
+
+  // TRACK_CLEAR written while a window's spots are being associated. Four
+  // beacons in the top rows come first in the spot stream, and 48 single
+  // pixels below them make it about 50 cycles long. The clear must wait for
+  // the report, so that window reports its tracks as followed, and the next
+  // window starts four new ones. The window size stays as it is, because a
+  // seed window would take the single pixels into the tiles' deviation.
+  task automatic tracks_clear_in_window();
+    bit [31:0] words [$];
+    int rows [$];
+    int cols [$];
+    int offsets [3] = '{40, 55, 70};
+
+    reg_write(REG_CTRL, 32'h11);
+    words = '{32'd4 * 256, 32'd128, 32'd64, 32'd3};
+    spi_write(SPACE_REGS, REG_GATE, words);
+    u_sensor.frame_gap = 100;
+    for (int w = 0; w < 7; w++) begin
+      rows = '{3, 5, 3, 5};
+      cols = '{8 + w, 22 + w, 36 + w, 50 + w};
+      beacons(rows, cols);
+      for (int r = 12; r <= 20; r += 4)
+        for (int c = 2; c <= 62; c += 4)
+          scn.put(r, c, 2500);
+      if (w % 2 == 1)
+        send_window_with_clear(offsets[w / 2]);
+      else
+        send_window();
+    end
+    for (int t = 0; t < N_TRACKS; t++)
+      if (!model.track_active[t] || !model.track_new[t])
+        fail($sformatf("clear in window: track %0d is not new after the last clear", t));
+    drain_reports();
+    u_sensor.frame_gap = WINDOW_GAP_CYCLES;
+  endtask
+
+  // The clear's last SPI edge falls the given number of core cycles after the
+  // window's last pixel, and the write must be carried out before the report
+  // begins, so it meets the window's track update.
+  task automatic send_window_with_clear(input int cycles);
+    realtime target;
+    realtime write_end;
+    for (int t = 0; t < N_TRACKS; t++)
+      if (!model.track_active[t])
+        fail($sformatf("clear in window: track %0d not active before window %0d", t, windows_sent + 1));
+    fork
+      send_window();
+      write_after_last_pixel(REG_CTRL, 32'h11, cycles);
+    join
+    target = u_sensor.last_pixel_time + real'(cycles) * clk_period;
+    write_end = u_spi.last_rise_time;
+    drain_reports();
+    $display("clear in window %0d: last edge %0.1f cycles after the last pixel, %0.1f before the report",
+             windows_sent, (write_end - u_sensor.last_pixel_time) / clk_period,
+             (report_start_time - write_end) / clk_period);
+    if (write_end < target - 1.0 || write_end > target + 1.0)
+      fail($sformatf("clear in window: last edge %0.1f ns away from its place", write_end - target));
+    if (write_end + WRITE_EFFECT_NS > report_start_time)
+      fail("clear in window: the write may be carried out after the report began");
+  endtask
+
+  // Start a register write whose last edge falls a number of core cycles
+  // after the window's last pixel. The frame takes about 1.9 us, so it starts
+  // a line ahead, and the pixel's time follows from the frame shape.
+  task automatic write_after_last_pixel(input int index, input bit [31:0] value, input int cycles);
+    realtime last_pixel;
+    realtime frame_ns;
+    wait (u_sensor.window_row == win_height - 2);
+    last_pixel = $realtime - u_sensor.launch_ns
+                 + pix_period * real'(2 * (win_col + win_width) + u_sensor.right_margin + u_sensor.line_gap);
+
+    // 16 header and 32 data bits
+    frame_ns = u_spi.lead_ns + 2.0 * u_spi.half_ns * 47.0;
+    #(last_pixel + real'(cycles) * clk_period - frame_ns - $realtime);
+    reg_write(index, value);
+  endtask
+
   // bigspot: bright spot at the east edge, a label over 4096 pixels, label overflow
 
   task automatic test_bigspot();
