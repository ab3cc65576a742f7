Release 1.3 testbench change: the blanking and dropabort tests, for pix_lval outside a frame and a dropped window that is aborted, run after windows and pixreset.
Applied with patch -p1 to a copy of the sources, after the patches of release 1.1 and, for the fixed copy, rtl.patch.

--- a/tb/sensor_driver.sv
+++ b/tb/sensor_driver.sv
@@ -20,6 +20,8 @@
   int short_length = 0;
   int cut_pixel = -1;
   int cut_tail = 3;
+  int blank_lval = 0;
+  bit blank_lval_held = 1'b0;
   real launch_ns = 2.0;
 
   // progress, read by the bench
@@ -100,8 +102,18 @@
     end
   end
 
+  // With blank_lval set, lval rises for that many edges while fval is still
+  // low, after 20 - blank_lval quiet edges. It falls with fval's rise, or
+  // with blank_lval_held it stays high into the first line, which then needs
+  // front_porch 0.
   task automatic frame_body();
     int line_length;
+    if (blank_lval > 0) begin
+      idle(20 - blank_lval);
+      lval = 1'b1;
+      idle(blank_lval);
+      lval = blank_lval_held;
+    end
     fval = 1'b1;
     idle(front_porch);
     for (int line = 0; line < lines; line++) begin
--- a/model/btk_model.sv
+++ b/model/btk_model.sv
@@ -944,6 +944,12 @@
       readable_window = window_count[11:0];
     endfunction
 
+    // The drop is decided at a window's first interior beat, so a dropped
+    // window that is aborted later sets STATUS[3] as well as STATUS[6].
+    function void drop_window_start();
+      status[3] = 1'b1;
+    endfunction
+
     // Pixel path reset or abort marker after rows_done whole rows had entered,
     // before the labeler passed the window's last pixel. A later one leaves the
     // window complete, and the testbench calls process_window for it. The seed
--- a/tb/btk_tb.sv
+++ b/tb/btk_tb.sv
@@ -176,6 +176,10 @@
       fail($sformatf("%0d reports arrived that were not compared", u_monitor.received - compared));
     if (compared > 0 && u_monitor.changes_checked == 0)
       fail("reports arrived, but no change of the report port was timed against rpt_clk");
+    if (run_goes_on) begin
+      run_goes_on = 1'b0;
+      return;
+    end
     if (all_errors() == 0) begin
       $display("run %s: %0d windows, %0d reports, no errors", test_name, windows_sent, compared);
       $display("BENCH PASS");
@@ -186,6 +190,9 @@
     $finish;
   endtask
 
+  // a run of two tests, the second after its own chip reset
+  bit run_goes_on = 1'b0;
+
   // Watchdog: each run has a limit well above its length, so a hang fails
   real watchdog_us = 40000.0;
 
@@ -2006,6 +2013,156 @@
     finish_run();
   endtask
 
+  // blanking: pix_lval high while pix_fval is low, just before a frame
+
+  // Case A pulses pix_lval at the edge before the frame's first edge, case B
+  // raises it three edges early and holds it into line 0. Ten lines of 18
+  // pixels or more, with the spot at a place that shows a shifted window.
+  task automatic blanking_window(input bit held, input int col, input int row, input int spot_row,
+                                 input int spot_col);
+    set_window(col, row, 16, 8);
+    u_sensor.blank_lval = held ? 3 : 1;
+    u_sensor.blank_lval_held = held;
+    u_sensor.front_porch = held ? 0 : 3;
+    u_sensor.right_margin = (col == 0) ? 2 : (col == 2) ? 0 : 1;
+    u_sensor.bottom_margin = 2 - row;
+    scn.fill(120, 3);
+    scn.spot(spot_row, spot_col, 1500, 1);
+    send_window();
+    drain_reports();
+    check_last_records();
+    check_regs(0, 21);
+    check_and_clear_status();
+    if (model.last_spot_count() != 1)
+      fail($sformatf("the blanking scene gives %0d spots in the model", model.last_spot_count()));
+  endtask
+
+  task automatic test_blanking();
+    start_chip();
+    u_sensor.line_gap = 2;
+    u_sensor.back_porch = 2;
+    setup_window(2, 0, 16, 8, 120);
+    reg_write(REG_PERF_PIXELS, 0);
+    blanking_window(1'b0, 2, 0, 3, 7);
+    blanking_window(1'b0, 2, 1, 2, 9);
+    blanking_window(1'b0, 5, 1, 4, 4);
+    blanking_window(1'b1, 0, 0, 3, 12);
+    blanking_window(1'b1, 2, 0, 5, 6);
+    blanking_window(1'b1, 5, 0, 2, 3);
+    blanking_window(1'b1, 2, 1, 4, 10);
+
+    // the same at a 12.5 MHz pixel clock
+    pix_period = 80.0;
+    blanking_window(1'b0, 0, 0, 3, 8);
+    blanking_window(1'b1, 5, 1, 4, 5);
+    finish_run();
+  endtask
+
+  // dropabort: a dropped window that is aborted sets STATUS[6]
+
+  // Window k has 99 single bright pixels on a dark scene against a table of
+  // zeros, so 99 labels and spots, and its readout is still running when the
+  // first interior beat of window k+1 arrives 16 pixel clocks of pix_fval low
+  // later.
+  task automatic drop_pair_scene();
+    scn.fill(0, 0);
+    for (int r = 2; r <= 34; r += 4)
+      for (int c = 2; c <= 42; c += 4)
+        scn.put(r, c, 2500);
+  endtask
+
+  task automatic send_drop_pair_first();
+    load_table(0, 0);
+    drop_pair_scene();
+    u_sensor.frame_gap = 16;
+    send_window();
+    u_sensor.frame_gap = WINDOW_GAP_CYCLES;
+    if (model.last_label_count() != 99 || model.last_spot_count() != 99)
+      fail($sformatf("window k gives %0d labels and %0d spots in the model", model.last_label_count(),
+                     model.last_spot_count()));
+  endtask
+
+  task automatic expect_status(input bit [7:0] want, input bit want_irq);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[7:1] != want[7:1])
+      fail($sformatf("STATUS reads %h, %h expected", status[7:0], want));
+    if (irq !== want_irq)
+      fail($sformatf("irq %b with STATUS %h, %b expected", irq, status[7:0], want_irq));
+    check_irq();
+    check_and_clear_status();
+  endtask
+
+  task automatic test_dropabort();
+    real row_ns;
+    int rows_done;
+    start_chip();
+    u_sensor.line_gap = 8;
+    set_window(0, 0, 48, 40);
+    load_maps(48, 40, 2);
+    reg_write(REG_DEV_FLOOR, 0);
+    reg_write(REG_IRQ_MASK, 32'h40);
+    reg_write(REG_CTRL, 32'h1);
+    row_ns = (48 + u_sensor.right_margin + u_sensor.line_gap) * pix_period;
+
+    // window k+1 dropped, then the pixel path reset in its row 20
+    send_drop_pair_first();
+    fork
+      send_ignored_frame();
+      begin
+        real frame_ns;
+        wait (u_sensor.window_row == 16);
+        frame_ns = u_spi.lead_ns + 47 * 2 * u_spi.half_ns + u_spi.lag_ns;
+        #(4.0 * row_ns + 0.2 * row_ns - frame_ns);
+        reg_write(REG_CTRL, 32'h3);
+        rows_done = u_sensor.window_row;
+        if (rows_done != 20)
+          fail($sformatf("pixel path reset landed in row %0d of window k+1", rows_done));
+        reg_write(REG_CTRL, 32'h1);
+      end
+    join
+    model.drop_window_start();
+    model.abort_window_with_pixels(scn.px, rows_done);
+    perf_exact = 1'b0;
+    drain_reports();
+    expect_status(8'hC8, 1'b1);
+    check_table();
+    check_regs(0, 21);
+
+    // the same with pix_fval falling in row 20, at window pixel (20, 10)
+    send_drop_pair_first();
+    u_sensor.cut_pixel = 20 * 48 + 10;
+    send_ignored_frame();
+    u_sensor.cut_pixel = -1;
+    model.drop_window_start();
+    model.end_window_early(scn.px, 20 * 48 + 10);
+    drain_reports();
+    expect_status(8'hC8, 1'b1);
+    check_table();
+    check_regs(0, 21);
+
+    // a dropped window that runs to its end, then a pixel path reset between
+    // windows: no abort
+    send_drop_pair_first();
+    send_window(1'b1);
+    drain_reports();
+    check_regs(0, 21);
+    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_CTRL, 32'h1);
+    #(WRITE_EFFECT_NS);
+    expect_status(8'h88, 1'b0);
+
+    // the next window is processed normally
+    load_table(0, 0);
+    drop_pair_scene();
+    send_window();
+    drain_reports();
+    check_last_records();
+    check_table();
+    check_regs(0, 21);
+    finish_run();
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     model = new();
@@ -2027,15 +2184,25 @@
     case (test_name)
       "workload": test_workload();
       "spi": test_spi();
-      "windows": test_windows();
+      "windows": begin
+        run_goes_on = 1'b1;
+        test_windows();
+        test_blanking();
+      end
       "background": test_background();
       "tracks": test_tracks();
       "bigspot": test_bigspot();
       "readout": test_readout();
       "resets": test_resets();
-      "pixreset": test_pixreset();
+      "pixreset": begin
+        run_goes_on = 1'b1;
+        test_pixreset();
+        test_dropabort();
+      end
       "bist": test_bist();
       "scanen": test_scanen();
+      "blanking": test_blanking();
+      "dropabort": test_dropabort();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
