--- a/tb/beas_tg_tb.sv
+++ b/tb/beas_tg_tb.sv
@@ -615,6 +615,7 @@
   bit        ev_changed [2] = '{1'b0, 1'b0};
   bit        ev_idle_checked [2] = '{1'b0, 1'b0};
   int        ev_stops [2] = '{0, 0};
+  realtime   ev_restart [2] = '{0.0, 0.0};
 
   function automatic void ev_change(int channel);
     if (!ev_changed[channel])
@@ -632,6 +633,7 @@
         gap = $realtime - ev_last_rise[channel];
         if (gap > 2.0 * tclk_period + 0.002) begin
           ev_stops[channel]++;
+          ev_restart[channel] = $realtime;
           check(ev_stop_allowed || $realtime < ev_stop_grace, $sformatf("ev%0d_clk stopped for %.3f ns outside a tclk reset", channel, gap));
         end else begin
           check(gap > 2.0 * tclk_period - 0.002, $sformatf("ev%0d_clk period %.3f ns", channel, gap));
@@ -2023,15 +2025,20 @@
   endtask
 
   // Stop a memory test with RESET_TCLK and read the half-tested tables through the functional port
-  // The words that the stopped March element has passed hold one solid background and the words ahead the other,
-  // so along the address the samples change value exactly once. A permuted address on either SRAM port breaks that.
+  // The words that the stopped March element has passed hold one background and the words ahead the other,
+  // so along the address the samples change background exactly once. A permuted address on either SRAM port
+  // breaks that. A row-stripe background complements the odd words, so it is taken off before the count.
   task automatic stop_mbist_with_reset();
     int sample_index [8] = '{0, 63, 64, 127, 128, 191, 192, 255};
     bit [63:0] ones;
     bit [63:0] word;
     bit [63:0] previous;
+    bit [63:0] background;
+    bit [63:0] previous_background;
     int changes;
+    int background_changes;
     string words;
+    string backgrounds;
 
     note("memory test stopped by RESET_TCLK");
     spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
@@ -2047,73 +2054,114 @@
     expect_register(REG_CTRL, CTRL_MBIST_SELECT, 16'h0037, "CTRL after RESET_TCLK in the memory test");
     spi_write(REG_CTRL, 16'h0000);
 
+    // Forget the stopped test's accesses at the SRAM pins
+    sram_fault_pkg::bist_lead.delete();
+    sram_fault_pkg::bist_length.delete();
+
     // Sample every table on both sides of each address bit 6 and 7 boundary
     for (int table_index = 0; table_index < 7; table_index++) begin
       ones = (table_width(table_index) == 64) ? '1 : (64'd1 << table_width(table_index)) - 64'd1;
       changes = 0;
+      background_changes = 0;
       words = "";
+      backgrounds = "";
       foreach (sample_index[sample]) begin
         table_read(table_index, sample_index[sample], word);
-        check(word == 64'd0 || word == ones, $sformatf("table %0d word %0d reads %016h after the stopped test, not a solid background",
+        check(word == 64'd0 || word == ones, $sformatf("table %0d word %0d reads %016h after the stopped test, not a solid word",
                                                      table_index, sample_index[sample], word));
+        background = (sample_index[sample] % 2 == 1) ? word ^ ones : word;
         if (sample > 0 && word != previous)
           changes++;
+        if (sample > 0 && background != previous_background)
+          background_changes++;
         previous = word;
+        previous_background = background;
         words = {words, (word == 64'd0) ? "0" : "1"};
+        backgrounds = {backgrounds, (background == 64'd0) ? "0" : "1"};
       end
-      check(changes == 1, $sformatf("table %0d: words 0, 63, 64, 127, 128, 191, 192 and 255 read %s after the stopped test, not one change of background",
-                                    table_index, words));
-      note($sformatf("table %0d after the stopped test: %s", table_index, words));
+      check(changes == 1 || background_changes == 1,
+            $sformatf("table %0d: words 0, 63, 64, 127, 128, 191, 192 and 255 read %s after the stopped test (%s without a row stripe), not one change of background",
+                      table_index, words, backgrounds));
+      note($sformatf("table %0d after the stopped test: %s (%s without a row stripe)", table_index, words, backgrounds));
     end
   endtask
 
+  // Check the memory test at the SRAM pins
+  // Every SRAM must make one unbroken run of 10 accesses per word, the first of them at rising edge lead after
+  // A_BIST_EN rose (0 when A_BIST_EN stayed high).
+  function automatic void expect_bist_timing(string label, int lead);
+    check(sram_fault_pkg::bist_length.size() == 7 && sram_fault_pkg::bist_lead.size() == (lead > 0 ? 7 : 0),
+          $sformatf("%s: %0d SRAMs ran the memory test, %0d of them after A_BIST_EN rose", label,
+                    sram_fault_pkg::bist_length.size(), sram_fault_pkg::bist_lead.size()));
+    foreach (sram_fault_pkg::bist_length[path])
+      check(sram_fault_pkg::bist_length[path] == 2560, $sformatf("%s: %s made %0d memory test accesses in a row, not 2560",
+                                                              label, path, sram_fault_pkg::bist_length[path]));
+    foreach (sram_fault_pkg::bist_lead[path])
+      check(sram_fault_pkg::bist_lead[path] == lead,
+            $sformatf("%s: %s took its first memory test access at rising edge %0d after A_BIST_EN rose, not %0d", label,
+                      path, sram_fault_pkg::bist_lead[path], lead));
+    sram_fault_pkg::bist_lead.delete();
+    sram_fault_pkg::bist_length.delete();
+  endfunction
+
+  // Run the memory test once and check its result
+  task automatic mbist_expect(bit [6:0] expected, string fault);
+    bit [15:0] value;
+
+    spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
+    value = 16'd0;
+    for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
+      spi_read(REG_MBIST_STATUS, value);
+    check(value[1:0] == 2'b10 && value[8:2] == expected,
+          $sformatf("MBIST_STATUS %04h with %s, expected DONE and FAIL %07b", value, fault, expected));
+    note($sformatf("memory test with %s: MBIST_STATUS %04h", fault, value));
+    spi_write(REG_CTRL, 16'h0000);
+    expect_bist_timing(fault, 4);
+  endtask
+
   // Run the memory test with one fault in one SRAM model at a time, then with none
   // The model that takes the fault is picked by its instance name, which the macro instances keep in the
   // netlists, so this also runs at gate level without a path into the design.
+  // A read that does not fire is placed at an inner word, whose neighbours are read just before it in every
+  // element. With solid backgrounds the held word then equals the expected one, while words 0 and 255 follow
+  // the last read of the element before and are caught anyway.
   task automatic mbist_with_faults();
     string names [7] = '{"u_period", "u_ch0_offset_a", "u_ch0_offset_b", "u_ch0_format", "u_ch1_offset_a",
                          "u_ch1_offset_b", "u_ch1_format"};
-    bit [15:0] value;
-    bit [6:0] expected;
+    int unfired_tables [3] = '{4, 0, 3};
+    int unfired_word = 165;
     string fault;
 
     note("memory test on faulty SRAMs");
-    for (int table_index = 0; table_index <= 7; table_index++) begin
+    for (int table_index = 0; table_index < 7; table_index++) begin
       // Choose the fault
-      expected = 7'd0;
-      fault = "no fault";
-      if (table_index < 7) begin
-        sram_fault_pkg::fault_instance = names[table_index];
-        sram_fault_pkg::fault_kind = 1 + table_index % 3;
-        sram_fault_pkg::fault_address = int'($urandom_range(1, 254));
-        sram_fault_pkg::fault_bit = int'($urandom_range(0, table_width(table_index) - 1));
-        sram_fault_pkg::fault_value = 1'($urandom);
-        sram_fault_pkg::fault_alias = sram_fault_pkg::fault_address ^ (1 << $urandom_range(0, 7));
-        expected = 7'(1 << table_index);
-        case (sram_fault_pkg::fault_kind)
-          sram_fault_pkg::FAULT_STUCK_BIT: fault = $sformatf("bit %0d of word %0d stuck at %b", sram_fault_pkg::fault_bit,
-                                                             sram_fault_pkg::fault_address, sram_fault_pkg::fault_value);
-          sram_fault_pkg::FAULT_ALIAS: fault = $sformatf("word %0d aliased to word %0d", sram_fault_pkg::fault_address,
-                                                         sram_fault_pkg::fault_alias);
-          default: fault = $sformatf("writes to word %0d lost", sram_fault_pkg::fault_address);
-        endcase
-        fault = $sformatf("%s in %s", fault, names[table_index]);
-      end else begin
-        sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_NONE;
-      end
+      sram_fault_pkg::fault_instance = names[table_index];
+      sram_fault_pkg::fault_kind = 1 + table_index % 3;
+      sram_fault_pkg::fault_address = int'($urandom_range(1, 254));
+      sram_fault_pkg::fault_bit = int'($urandom_range(0, table_width(table_index) - 1));
+      sram_fault_pkg::fault_value = 1'($urandom);
+      sram_fault_pkg::fault_alias = sram_fault_pkg::fault_address ^ (1 << $urandom_range(0, 7));
+      case (sram_fault_pkg::fault_kind)
+        sram_fault_pkg::FAULT_STUCK_BIT: fault = $sformatf("bit %0d of word %0d stuck at %b", sram_fault_pkg::fault_bit,
+                                                           sram_fault_pkg::fault_address, sram_fault_pkg::fault_value);
+        sram_fault_pkg::FAULT_ALIAS: fault = $sformatf("word %0d aliased to word %0d", sram_fault_pkg::fault_address,
+                                                       sram_fault_pkg::fault_alias);
+        default: fault = $sformatf("writes to word %0d lost", sram_fault_pkg::fault_address);
+      endcase
+      mbist_expect(7'(1 << table_index), $sformatf("%s in %s", fault, names[table_index]));
+    end
 
-      // Run the test and read the result
-      spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
-      value = 16'd0;
-      for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
-        spi_read(REG_MBIST_STATUS, value);
-      check(value[1:0] == 2'b10 && value[8:2] == expected,
-            $sformatf("MBIST_STATUS %04h with %s, expected DONE and FAIL %07b", value, fault, expected));
-      note($sformatf("memory test with %s: MBIST_STATUS %04h", fault, value));
+    // Leave the reads of one inner word unfired in a 256x64, a 256x32 and a 256x16 SRAM
+    foreach (unfired_tables[item]) begin
+      sram_fault_pkg::fault_instance = names[unfired_tables[item]];
+      sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_READ_NOT_FIRED;
+      sram_fault_pkg::fault_address = unfired_word;
+      mbist_expect(7'(1 << unfired_tables[item]),
+                   $sformatf("read of word %0d not fired in %s", unfired_word, names[unfired_tables[item]]));
     end
 
     sram_fault_pkg::fault_kind = sram_fault_pkg::FAULT_NONE;
-    spi_write(REG_CTRL, 16'h0000);
+    mbist_expect(7'd0, "no fault");
     expect_register(REG_CTRL, 16'h0000, 16'h0037, "CTRL after the faulty SRAM tests");
   endtask
 
@@ -2150,6 +2198,7 @@
       check(value[1] == 1'b1 && value[0] == 1'b0, $sformatf("MBIST_STATUS %04h, the test did not finish", value));
       check(value[8:2] == 7'd0, $sformatf("MBIST_STATUS %04h, FAIL bits %07b", value, value[8:2]));
       note($sformatf("MBIST round %0d: status %04h", round, value));
+      expect_bist_timing($sformatf("MBIST round %0d", round), round == 0 ? 4 : 0);
       if (round == 1)
         expect_register(REG_TABLE_COMMAND, 16'h8000, 16'h8000, "TABLE_COMMAND pending after the memory test");
     end
@@ -2162,6 +2211,18 @@
     table_read(3, 8'h42, word);
     check(word == 64'h1234, $sformatf("table 3 set 0x42 reads %016h, the write held under MBIST_SELECT was lost", word));
 
+    // A start written before the select waits for it
+    spi_write(REG_CTRL, CTRL_MBIST_START);
+    expect_register(REG_MBIST_STATUS, 16'h0001, 16'h0001, "MBIST_STATUS with MBIST_START waiting for MBIST_SELECT");
+    spi_write(REG_CTRL, CTRL_MBIST_SELECT);
+    value = 16'd0;
+    for (int poll = 0; poll < 40 && value[1] == 1'b0; poll++)
+      spi_read(REG_MBIST_STATUS, value);
+    check(value[1:0] == 2'b10 && value[8:2] == 7'd0,
+          $sformatf("MBIST_STATUS %04h after a start that waited for MBIST_SELECT", value));
+    spi_write(REG_CTRL, 16'h0000);
+    expect_bist_timing("start before the select", 3);
+
     stop_mbist_with_reset();
     mbist_with_faults();
 
@@ -2500,6 +2561,64 @@
     expect_stream("pattern after test mode", first, captured.size());
   endtask
 
+  // Write MBIST_START across the release of a tclk domain reset
+  // A slow bclk holds the reset until its flush has passed two bclk edges, so the start frame that follows the
+  // reset frame can be moved across the release one tclk at a time. The release is found from the first
+  // forwarded clock after it, and the clock in which the write takes effect from the SRAMs' A_BIST_EN.
+  task automatic start_across_reset_release();
+    realtime edge_32;
+    realtime began;
+    int start_clock;
+    bit started;
+    bit [15:0] value;
+    bit clocks_seen [int];
+
+    note("MBIST_START across the release of a tclk reset");
+    bclk_half = 750.0;
+    wait_bclk(2);
+    ev_stop_allowed = 1'b1;
+    for (int step = 0; step < 4; step++) begin
+      // Aim rising edge 32 of the start frame just after the reset's second bclk edge, a clock later each step
+      // A frame's rising edge 32 comes 1,260 ns after it begins.
+      wait_bclk(1);
+      began = $realtime;
+      spi_write(REG_CTRL, CTRL_RESET_TCLK);
+      edge_32 = began + 4.0 * bclk_half;
+      edge_32 = tclk_last_rise + ($ceil((edge_32 - tclk_last_rise) / tclk_period) + real'(step)) * tclk_period + tclk_half;
+      #(edge_32 - 1260.0 - $realtime);
+      spi_write(REG_CTRL, CTRL_MBIST_SELECT | CTRL_MBIST_START);
+
+      // Wait for the reset to end, then see whether the test runs
+      value = CTRL_RESET_TCLK;
+      for (int polls = 0; polls < 10 && value[0]; polls++)
+        spi_read(REG_CTRL, value);
+      check(value[0] == 1'b0, $sformatf("CTRL %04h, RESET_TCLK did not end with bclk at 1500 ns", value));
+      spi_read(REG_MBIST_STATUS, value);
+      started = value[0] || value[1];
+      check(ev_restart[0] > began && sram_fault_pkg::bist_enable_rise > began, "no ev0_clk or A_BIST_EN rise after the reset");
+
+      // Count from clock 0, in whose middle ev0_clk first rises, to the clock in which MBIST_SELECT took its
+      // value, two clocks before the SRAMs see A_BIST_EN high
+      start_clock = int'($floor((sram_fault_pkg::bist_enable_rise - ev_restart[0]) / tclk_period - 1.5 + 0.5));
+      clocks_seen[start_clock] = 1'b1;
+      check(started == (start_clock >= 1), $sformatf("MBIST_STATUS %04h after MBIST_START took effect in clock %0d after a tclk reset",
+                                                     value, start_clock));
+      note($sformatf("MBIST_START in clock %0d after the release: MBIST_STATUS %04h", start_clock, value));
+
+      // Let a test finish, then release the SRAMs
+      for (int poll = 0; poll < 40 && value[0]; poll++)
+        spi_read(REG_MBIST_STATUS, value);
+      check(value[0] == 1'b0 && value[8:2] == 7'd0, $sformatf("MBIST_STATUS %04h after a start at a tclk reset", value));
+      spi_write(REG_CTRL, 16'h0000);
+      if (started)
+        expect_bist_timing($sformatf("start in clock %0d after a tclk reset", start_clock), 4);
+    end
+    check(clocks_seen.exists(0) && clocks_seen.exists(1), "no MBIST_START took effect in clock 0 or in clock 1 after a tclk reset");
+    ev_stop_allowed = 1'b0;
+    bclk_half = bclk_period / 2.0;
+    wait_bclk(2);
+  endtask
+
   task automatic run_resets();
     timing_set_t set;
     int old_first;
@@ -2618,6 +2737,7 @@
     wait_bclk(2);
 
     reset_pulse_in_test_mode();
+    start_across_reset_release();
   endtask
 
   // Run selection
@@ -2694,6 +2814,10 @@
     check(sram_fault_pkg::rule_violations == 0, $sformatf("%0d SRAM accesses next to an A_BIST_EN change, first at %s",
                                                           sram_fault_pkg::rule_violations, sram_fault_pkg::first_violation));
 
+    // No memory test write may read, so that the SRAM output keeps the last read
+    check(sram_fault_pkg::write_reads == 0, $sformatf("%0d memory test writes with A_BIST_REN high, first at %s",
+                                                      sram_fault_pkg::write_reads, sram_fault_pkg::first_write_read));
+
     $display("SUMMARY test=%s checks=%0d errors=%0d frames=%0d tclk=%0d", test_name, checks, errors, frames, tclk_count);
     if (errors == 0 && checks > 0)
       $display("BENCH PASS");
--- a/tb/sram_fault_model.sv
+++ b/tb/sram_fault_model.sv
@@ -7,6 +7,7 @@
   localparam int FAULT_STUCK_BIT = 1;
   localparam int FAULT_ALIAS = 2;
   localparam int FAULT_LOST_WRITE = 3;
+  localparam int FAULT_READ_NOT_FIRED = 4;
 
   // The model whose instance path contains fault_instance takes the fault
   int    fault_kind = FAULT_NONE;
@@ -21,6 +22,19 @@
   int    rule_violations = 0;
   string first_violation = "";
 
+  // Memory test timing at the pins of each model, by instance path
+  // bist_lead is the count of rising edges from A_BIST_EN rising to the first BIST access, that edge included,
+  // and bist_length the number of BIST accesses in the last unbroken run.
+  int    bist_lead [string];
+  int    bist_length [string];
+
+  // Time of the first rising edge at which a model saw A_BIST_EN high after it was low
+  realtime bist_enable_rise = 0.0;
+
+  // BIST writes with A_BIST_REN high, checked while watch is 1
+  int    write_reads = 0;
+  string first_write_read = "";
+
   function automatic bit path_has(string path, string part);
     if (part.len() == 0 || part.len() > path.len())
       return 1'b0;
@@ -71,6 +85,10 @@
   string path;
   bit    bist_enable_before;
   bit    access_before;
+  bit    bist_enable_last;
+  bit    lead_open;
+  int    enable_rises;
+  int    access_run;
 
   initial path = $sformatf("%m");
 
@@ -96,12 +114,42 @@
     // Force a stuck cell on the word as it is read
     if (has_fault(sram_fault_pkg::FAULT_STUCK_BIT) && target == sram_fault_pkg::fault_address)
       word[sram_fault_pkg::fault_bit % P_DATA_WIDTH] = sram_fault_pkg::fault_value;
-    if (enable && read)
+
+    // Leave the output holding the last read when the read of the faulty word does not fire
+    if (enable && read && !(has_fault(sram_fault_pkg::FAULT_READ_NOT_FIRED) && target == sram_fault_pkg::fault_address))
       read_register <= word;
   end
 
   assign A_DOUT = read_register;
 
+  // Record the memory test's timing and check that its writes do not read
+  always @(posedge A_BIST_CLK) begin
+    if (A_BIST_EN === 1'b1) begin
+      enable_rises = bist_enable_last ? enable_rises + 1 : 1;
+      if (!bist_enable_last)
+        sram_fault_pkg::bist_enable_rise = $realtime;
+      lead_open = bist_enable_last ? lead_open : 1'b1;
+      if (A_BIST_MEN === 1'b1) begin
+        if (lead_open)
+          sram_fault_pkg::bist_lead[path] = enable_rises;
+        lead_open = 1'b0;
+        access_run++;
+        if (sram_fault_pkg::watch && A_BIST_WEN === 1'b1 && A_BIST_REN !== 1'b0) begin
+          sram_fault_pkg::write_reads++;
+          if (sram_fault_pkg::write_reads == 1)
+            sram_fault_pkg::first_write_read = $sformatf("%0t: %s writes word %0d with A_BIST_REN %b", $time, path,
+                                                         A_BIST_ADDR, A_BIST_REN);
+        end
+      end
+    end
+    if (A_BIST_MEN !== 1'b1 || A_BIST_EN !== 1'b1) begin
+      if (access_run > 0)
+        sram_fault_pkg::bist_length[path] = access_run;
+      access_run = 0;
+    end
+    bist_enable_last = A_BIST_EN === 1'b1;
+  end
+
   // Check that no access meets a change of A_BIST_EN
   // An access is taken at a clock edge, so the edges on both sides of a change must be idle on both ports.
   always @(posedge A_CLK) begin
