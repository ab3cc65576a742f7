Release 1.1 testbench change: the scanen run, with scan_en high and then toggling while test_mode is low.
Applied with patch -p1 to a copy of the sources, after rtl.patch.

--- a/tb/btk_tb.sv
+++ b/tb/btk_tb.sv
@@ -1953,6 +1953,59 @@
     finish_run();
   endtask
 
+  // scanen: functional traffic with scan_en high, then toggling, while test_mode is low
+
+  // scan_en changes a quarter period after 3 to 7 core clock edges, from the seed
+  task automatic toggle_scan_en();
+    bit [31:0] noise;
+    noise = 32'(seed) * 32'd69069 + 32'd12345;
+    forever begin
+      noise = noise * 32'd1664525 + 32'd1013904223;
+      repeat (3 + noise[30:16] % 5)
+        @(posedge clk);
+      #(clk_period / 4.0);
+      scan_en = ~scan_en;
+    end
+  endtask
+
+  // The chip ignores scan_en while test_mode is low, so the maps, table,
+  // records and reports must follow the model with scan_en high from before
+  // the reset. Each window loads the table again, so every tile has the same
+  // threshold.
+  task automatic test_scanen();
+    scan_en = 1'b1;
+    start_chip();
+    u_sensor.line_gap = 16;
+    setup_window(3, 2, 32, 16, 120);
+    check_maps(map_address(7, 4, 0), 4);
+    for (int w = 0; w < 3; w++) begin
+      load_table(120, 4);
+      blob_scene(120, 2 + w);
+      send_window();
+    end
+    drain_reports();
+    check_last_records();
+    check_table();
+    check_regs(0, 21);
+
+    // toggling from here to the end, with map and table writes between windows
+    fork
+      toggle_scan_en();
+    join_none
+    load_maps(32, 2, 1);
+    for (int w = 0; w < 3; w++) begin
+      load_table(124, 5);
+      blob_scene(124, 3 - w);
+      send_window();
+    end
+    drain_reports();
+    check_maps(map_address(0, 0, 0), 4);
+    check_last_records();
+    check_table();
+    check_regs(0, 21);
+    finish_run();
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     model = new();
@@ -1982,6 +2035,7 @@
       "resets": test_resets();
       "pixreset": test_pixreset();
       "bist": test_bist();
+      "scanen": test_scanen();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
    "+test=resets",
    "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
    "+test=pixreset",
-   "+test=bist"
+   "+test=bist",
+   "+test=scanen"
   ],
   "timescale": "1ns/1ps"
  },
