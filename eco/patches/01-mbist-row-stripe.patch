--- a/rtl/tg_mbist.sv
+++ b/rtl/tg_mbist.sv
@@ -56,6 +56,15 @@
     .gated_clock(test_clock)
   );
 
+  // Check that the gate is closed while no test is selected or under way
+  // The gate latches clock_enable while tclk is low, so a tclk rise passes no pulse when select, start, run and
+  // finish were all low at the rise before. Test mode opens the gate through test_enable and is left out.
+  // Icarus, which runs the four-state reset simulation, cannot compile a concurrent assertion, so it skips it.
+`ifndef __ICARUS__
+  gate_closed_when_idle : assert property (@(posedge tclk) disable iff (!tclk_rst_n)
+    !test_mode_synced && $past(!(mbist_select || start_request || running || finishing)) |-> !clock_enable);
+`endif
+
   // Hold a start until the test takes it
   always_ff @(posedge tclk or negedge tclk_rst_n) begin
     if (!tclk_rst_n) begin
@@ -125,7 +134,7 @@
   end
 
   // Launch each operation from a register
-  // Writes of elements 0, 2 and 4 store 0 and those of 1 and 3 store 1 on every bit
+  // Writes of elements 0, 2 and 4 store the lowest address bit and those of 1 and 3 its complement, on every bit
   always_ff @(posedge test_clock or negedge tclk_rst_n) begin
     if (!tclk_rst_n) begin
       bist_access <= 1'b0;
@@ -136,12 +145,15 @@
       bist_access <= running;
       bist_write <= running && operation_write;
       bist_address <= address;
-      bist_pattern <= {2{element[0]}};
+      bist_pattern <= {2{element[0] ^ address[0]}};
     end
   end
 
   // Expect each read two clocks after its launch
-  // Reads of elements 1, 3 and 5 expect 0 and those of 2 and 4 expect 1
+  // Reads of elements 1, 3 and 5 expect the lowest address bit and those of 2 and 4 its complement.
+  // Each read thus expects the opposite of the read before it, so an SRAM whose read does not fire and holds
+  // its output fails. Only where elements 1 and 2, and 3 and 4, meet do two reads in a row expect the same
+  // value, and the words read second there (0 and 255) fail in the other elements that read them.
   always_ff @(posedge test_clock or negedge tclk_rst_n) begin
     if (!tclk_rst_n) begin
       compare_valid_1 <= 1'b0;
