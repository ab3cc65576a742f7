Release 1.1 RTL change: scan_en is qualified with test_mode right after its pad.
Applied with patch -p1 to a copy of the 1.0 sources (eco/eco1/README.rst).

--- a/rtl/serles_btk.sv
+++ b/rtl/serles_btk.sv
@@ -40,6 +40,7 @@
   wire core_irq;
   wire core_test_mode;
   wire core_scan_en;
+  wire core_scan_en_pin;
   wire [3:0] core_scan_in;
   wire [3:0] core_scan_out;
   wire core_bist_done;
@@ -118,7 +119,13 @@
   (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
   (* keep *) sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(core_irq));
   (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
-  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
+  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en_pin));
+
+  // Release 1.1: scan_en acts only in test mode. The scan enable pin alone
+  // disables every SRAM and switches the scan flops to their scan inputs, so
+  // it is qualified with test_mode once, right after its pad, and every load
+  // of the core's scan enable sees it low while test_mode is low.
+  assign core_scan_en = core_scan_en_pin & core_test_mode;
   (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
   (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
   (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
