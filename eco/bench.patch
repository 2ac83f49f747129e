--- a/tb/incana_ec_tb.sv
+++ b/tb/incana_ec_tb.sv
@@ -218,6 +218,8 @@
   int pause_word [LANES];
   int pause_blocked [LANES];
   int pops [LANES];
+  int number_start [LANES];
+  int last_number [LANES];
   bit poll_pops = 1'b1;
   logic [31:0] random_state [LANES];
 
@@ -309,6 +311,18 @@
     return int'(slice_sizes[lane * SLICES_MAX + number % slice_count[lane]][23:0]);
   endfunction
 
+  // pops counts every slice since the lane's numbering started, lost counts included
+  function automatic logic [6:0] expected_number(int lane);
+    return 7'(pops[lane] - number_start[lane] + 1);
+  endfunction
+
+  // an idle lane's queue is cleared, and its unread entries are lost
+  function automatic void restart_numbering(int lane);
+    pops[lane] = sink_slices[lane];
+    number_start[lane] = sink_slices[lane];
+    last_number[lane] = -1;
+  endfunction
+
   function automatic bit lane_open(int lane);
     return slices_started[lane] != sink_slices[lane];
   endfunction
@@ -918,6 +932,8 @@
         delivered_bytes[n] = 0;
         delivered_words[n] = 0;
         pops[n] = 0;
+        number_start[n] = 0;
+        last_number[n] = -1;
       end
     endtask
 
@@ -972,7 +988,7 @@
         expect_reg(addr_bins(n), '0, '1, $sformatf("BINS%0d after reset", n));
         expect_reg(addr_bytes(n), '0, '1, $sformatf("BYTES%0d after reset", n));
         expect_reg(addr_slices(n), '0, 32'h8000_FFFF, $sformatf("SLICES%0d after reset", n));
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d after reset", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d after reset", n));
       end
     endtask
 
@@ -1044,10 +1060,23 @@
         end else if (int'(value[23:0]) != expected) begin
           fail($sformatf("SLICE_BYTES%0d entry %0d: %0d bytes, expected %0d", lane, pops[lane], value[23:0], expected));
         end
+        check_number(lane, value, pops[lane]);
         pops[lane]++;
+      end else if (value != '0) begin
+        fail($sformatf("SLICE_BYTES%0d read %h, bit 31 clear but other bits set", lane, value));
       end
     endtask
 
+    static function automatic void check_number(int lane, logic [31:0] value, int entry);
+      string previous;
+      previous = last_number[lane] < 0 ? "none since the numbering started" : $sformatf("%0d", last_number[lane]);
+      if (value[30:24] != expected_number(lane)) begin
+        fail($sformatf("SLICE_BYTES%0d entry %0d: slice number %0d, expected %0d (number read before it: %s)",
+                       lane, entry, value[30:24], expected_number(lane), previous));
+      end
+      last_number[lane] = int'(value[30:24]);
+    endfunction
+
     static task automatic live_counter_check(int lane);
       logic [31:0] value;
       int bytes_earlier;
@@ -1101,12 +1130,16 @@
       end
     endtask
 
-    static task automatic check_final(int lane, int passes, bit overflow);
+    static task automatic check_counters(int lane, int passes, bit overflow);
       expect_reg(addr_bins(lane), 32'(passes * bin_count[lane]), '1, $sformatf("BINS%0d at the end", lane));
       expect_reg(addr_bytes(lane), 32'(passes * byte_count[lane]), '1, $sformatf("BYTES%0d at the end", lane));
       expect_reg(addr_slices(lane), {overflow, 15'd0, 16'(passes * slice_count[lane])}, 32'h8000_FFFF,
                  $sformatf("SLICES%0d at the end", lane));
-      expect_reg(addr_slice_bytes(lane), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d empty at the end", lane));
+    endtask
+
+    static task automatic check_final(int lane, int passes, bit overflow);
+      check_counters(lane, passes, overflow);
+      expect_reg(addr_slice_bytes(lane), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", lane));
     endtask
 
     static task automatic finish_checks(bit [LANES-1:0] mask, int passes);
@@ -1400,14 +1433,17 @@
           if (!value[31] || int'(value[23:0]) != expected_slice_size(n, s)) begin
             fail($sformatf("SLICE_BYTES%0d after overflow, entry %0d: %h, expected %0d bytes", n, s, value, expected_slice_size(n, s)));
           end
+          check_number(n, value, pops[n]);
+          pops[n]++;
         end
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d holds only the oldest entries", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d holds only the oldest entries", n));
         expect_reg(addr_bins(n), 32'(2 * bin_count[n]), '1, $sformatf("BINS%0d at the end", n));
         expect_reg(addr_bytes(n), 32'(2 * byte_count[n]), '1, $sformatf("BYTES%0d at the end", n));
       end
 
       // further passes, with the slice counts read, until every lane has completed at least SLICES_HIGH slices, so
-      // that bit 8 of each SLICESn count is seen high; the overflow bit stays set
+      // that bit 8 of each SLICESn count is seen high; the overflow bit stays set, and the first number read skips
+      // the counts dropped on the full queue
       for (int n = 0; n < LANES; n++) begin
         passes[n] = 2;
         if (slice_count[n] > 0) begin
@@ -1428,7 +1464,7 @@
                    $sformatf("SLICES%0d after %0d passes", n, passes[n]));
         expect_reg(addr_bins(n), 32'(passes[n] * bin_count[n]), '1, $sformatf("BINS%0d after %0d passes", n, passes[n]));
         expect_reg(addr_bytes(n), 32'(passes[n] * byte_count[n]), '1, $sformatf("BYTES%0d after %0d passes", n, passes[n]));
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d empty at the end", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", n));
       end
     endtask
 
@@ -1712,6 +1748,7 @@
       logic [31:0] value;
       logic early_error [3];
       int accept;
+      int queued;
 
       bring_up();
 
@@ -1735,12 +1772,23 @@
 
       table_write_resets();
 
-      // in mid-traffic
+      // in mid-traffic, with the slice counts left in the queues
       start_lanes(3'b111, 1);
-      run_lanes(3'b111, POLL_SLICES, 0, byte_count[0] / 3);
+      poll_pops = 1'b0;
+      run_lanes(3'b111, POLL_NONE, 0, byte_count[0] / 3);
       if (lanes_done(3'b111)) begin
         fatal("the case ended before the core reset");
       end
+      poll_pops = 1'b1;
+      queued = 0;
+      for (int n = 0; n < LANES; n++) begin
+        queued += sink_slices[n] - pops[n];
+      end
+      $display("core reset with %0d %0d %0d slice counts queued", sink_slices[0] - pops[0], sink_slices[1] - pops[1],
+               sink_slices[2] - pops[2]);
+      if (queued == 0) begin
+        fail("no slice count queued at the core reset");
+      end
 
       wait_between_edges();
       rst_n_drive = 1'b0;
@@ -1803,6 +1851,44 @@
         table_index[4 * t + 3] = 512 * t + 2 * 47 + 1;
       end
       check_table_words(16);
+
+      lane_enable_reset();
+    endtask
+
+    // The enables of lanes 0 and 1 are cleared and set again while every lane has a pass of slice counts queued.
+    // Those two lanes lose their queues and counters and number from 1 again, and lane 2 keeps its entries.
+    static task automatic lane_enable_reset();
+      poll_pops = 1'b0;
+      start_lanes(3'b111, 1);
+      run_lanes(3'b111, POLL_NONE, -1, 0);
+      poll_pops = 1'b1;
+      wait_lanes_idle();
+
+      write_ok(ADDR_CTRL, ctrl_expected & ~32'h3);
+      ctrl_expected = ctrl_expected & ~32'h3;
+      wait_hclk(8);
+      wait_clk(16);
+      for (int n = 0; n < 2; n++) begin
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d while the lane's enable is clear", n));
+        expect_reg(addr_slices(n), '0, '1, $sformatf("SLICES%0d while the lane's enable is clear", n));
+        expect_reg(addr_bins(n), '0, '1, $sformatf("BINS%0d while the lane's enable is clear", n));
+      end
+      write_ok(ADDR_CTRL, ctrl_value);
+      ctrl_expected = ctrl_value;
+      wait_hclk(8);
+      wait_clk(16);
+      for (int n = 0; n < 2; n++) begin
+        restart_numbering(n);
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d after the lane's enable is set", n));
+      end
+
+      start_lanes(3'b111, 1);
+      run_lanes(3'b111, POLL_SLICES, -1, 0);
+      wait_lanes_idle();
+      expect_reg(ADDR_CTRL, ctrl_expected, '1, "CTRL at the end");
+      check_final(0, 1, 1'b0);
+      check_final(1, 1, 1'b0);
+      check_final(2, 3, 1'b0);
     endtask
 
     // hresetn alone, optionally with hclk stopped throughout, then two accesses from the first cycle after it
@@ -1833,58 +1919,57 @@
       end
     endtask
 
-    // A TABLE half-1 write that hresetn abandons before the core side can have taken its request. hresetn falls,
-    // with hclk stopped, 1 ns after the first wait state of the transfer, and the address phase is placed so that at
-    // most one rising clk edge lies between it and the assertion. A request that crosses into clk_core through a
-    // synchronizer of two or more stages cannot have been taken by then, so the transfer is abandoned and the word
-    // must keep its value. hclk stays stopped for 32 clk cycles and is started again after the release.
-    static task automatic abandoned_table_write();
-      int word;
+    // An access that hresetn abandons in its first wait state. hclk is stopped 1 ns after that wait state and started
+    // again after the release. When the core side must not have taken the request, hresetn falls at once, and the
+    // address phase is placed so that at most one rising clk edge lies between it and the assertion. A request that
+    // crosses into clk_core through a synchronizer of two or more stages cannot have been taken by then. Otherwise
+    // hresetn falls after 32 clk cycles, long after the core side has served the request. hclk stays stopped for 32
+    // clk cycles after the assertion.
+    static task automatic abandoned_access(logic [31:0] address, logic write, logic [31:0] data, bit taken, string what);
       int edges;
       realtime address_edge;
       realtime first_clk;
       realtime reset_time;
-      logic [31:0] low;
-      logic [31:0] high;
-
-      word = 512 * 3 + 2 * 60;
-      write_ok(ADDR_TABLE + 32'(4 * word), ~table_image[word][31:0]);
 
       // the hclk edge before the address phase: the second clk edge after the address phase must come later than
       // 0.6 ns after the assertion, which a clk period above 6.1 ns allows
       for (int tries = 0; 1; tries++) begin
         if (tries == 64) begin
-          fatal($sformatf("no hclk edge found for the abandoned TABLE write at a clk period of %0.2f ns", clk_period));
+          fatal($sformatf("no hclk edge found for the abandoned %s at a clk period of %0.2f ns", what, clk_period));
         end
         ahb_sync();
         address_edge = $realtime + HCLK_PERIOD;
         first_clk = clk_period * ($floor(address_edge / clk_period - 0.5) + 1.5);
         reset_time = address_edge + HCLK_PERIOD + DRIVE_DELAY;
-        if (first_clk - address_edge >= 0.6 && first_clk + clk_period > reset_time + 0.6) begin
+        if (taken || (first_clk - address_edge >= 0.6 && first_clk + clk_period > reset_time + 0.6)) begin
           break;
         end
       end
       ahb_drive_point();
       hsel = 1'b1;
-      haddr = ADDR_TABLE + 32'(4 * (word + 1));
+      haddr = address;
       htrans = TRANS_NONSEQ;
-      hwrite = 1'b1;
+      hwrite = write;
       hsize = SIZE_WORD;
       hburst = BURST_SINGLE;
       ahb_sync();
       edges = cycle;
       ahb_drive_point();
-      hwdata = ~table_image[word + 1][31:0];
+      hwdata = write ? data : '0;
       ahb_idle();
       ahb_sync();
       if (hreadyout) begin
-        fail("TABLE half-1 write completed without a wait state");
+        fail($sformatf("%s completed without a wait state", what));
       end
       hclk_on = 1'b0;
       #(DRIVE_DELAY);
+      if (taken) begin
+        wait_clk(32);
+        #(clk_period / 4.0);
+      end
       hresetn_drive = 1'b0;
       edges = cycle - edges;
-      if (edges > 1) begin
+      if (!taken && edges > 1) begin
         fatal($sformatf("%0d clk edges between the address phase and hresetn, the bench allows one", edges));
       end
       wait_clk(32);
@@ -1894,11 +1979,22 @@
       hclk_on = 1'b1;
       ctrl_expected = CTRL_RESET;
       wait_core_ready();
+      $display("%s abandoned by hresetn, clk edges from its address phase to the reset: %0d", what, edges);
+    endtask
+
+    // a TABLE half-1 write abandoned before the core side can have taken it must leave the word unchanged
+    static task automatic abandoned_table_write();
+      int word;
+      logic [31:0] low;
+      logic [31:0] high;
+
+      word = 512 * 3 + 2 * 60;
+      write_ok(ADDR_TABLE + 32'(4 * word), ~table_image[word][31:0]);
+      abandoned_access(ADDR_TABLE + 32'(4 * (word + 1)), 1'b1, ~table_image[word + 1][31:0], 1'b0, "TABLE half-1 write");
 
       read_ok(ADDR_TABLE + 32'(4 * word), low);
       read_ok(ADDR_TABLE + 32'(4 * (word + 1)), high);
-      $display("TABLE write abandoned by hresetn, clk edges from its address phase to the reset: %0d; word reads %h %h",
-               edges, low, high);
+      $display("table word after the abandoned write: %h %h", low, high);
       if (low !== table_image[word][31:0] || high !== table_image[word + 1][31:0]) begin
         fail($sformatf("table word at %h read %h %h after hresetn abandoned its write, expected %h %h",
                        ADDR_TABLE + 32'(4 * word), low, high, table_image[word][31:0], table_image[word + 1][31:0]));
@@ -1907,11 +2003,27 @@
       write_ok(ADDR_TABLE + 32'(4 * (word + 1)), table_image[word + 1][31:0]);
     endtask
 
+    // A SLICE_BYTESn read abandoned by hresetn. An entry that the core side has removed is lost, which the next
+    // number read shows as a gap, and one whose request was not taken is returned by the next read. Neither sets the
+    // overflow bit.
+    static task automatic abandoned_slice_read(int lane, bit taken);
+      if (sink_slices[lane] <= pops[lane]) begin
+        fatal($sformatf("no slice count of lane %0d queued for the abandoned SLICE_BYTES%0d read", lane, lane));
+      end
+      abandoned_access(addr_slice_bytes(lane), 1'b0, '0, taken, $sformatf("SLICE_BYTES%0d read", lane));
+      expect_reg(addr_slices(lane), '0, 32'h8000_0000, $sformatf("SLICES%0d overflow bit after the abandoned read", lane));
+      if (taken) begin
+        pops[lane]++;
+      end
+    endtask
+
     // hresetn alone, in mid-traffic, with isolation off and on
     static task automatic test_ahb_reset();
       logic [31:0] value;
+      int two_slices;
 
       bring_up();
+      two_slices = slice_first_byte[1] + int'(slice_sizes[1][23:0]);
 
       // CTRL returns to its reset value
       write_ok(ADDR_CTRL, CTRL_NO_EPB);
@@ -1932,6 +2044,10 @@
       if (lanes_done(3'b111)) begin
         fatal("the case ended before the AHB reset");
       end
+
+      // the count of lane 0's second slice is lost in a read that the core side has served
+      run_lanes(3'b111, POLL_NONE, 0, two_slices);
+      abandoned_slice_read(0, 1'b1);
       ahb_reset_pulse(1'b0);
       wait_core_ready();
       run_lanes(3'b111, POLL_SLICES, -1, 0);
@@ -1944,6 +2060,8 @@
       read_status(value);
       start_lanes(3'b001, 1);
       run_lanes(3'b001, POLL_SLICES, 0, byte_count[0] + byte_count[0] / 3);
+      run_lanes(3'b001, POLL_NONE, 0, byte_count[0] + two_slices);
+      abandoned_slice_read(0, 1'b0);
       ahb_reset_pulse(1'b0);
       wait_core_ready();
       read_status(value);
@@ -1968,10 +2086,17 @@
 
       bring_up();
       start_lanes(3'b111, 1);
-      run_lanes(3'b111, POLL_SLICES, -1, 0);
+
+      // lanes 1 and 2 go idle with all but their first slice count unread, to be lost at power-down
+      run_lanes(3'b001, POLL_SLICES, -1, 0);
+      poll_pops = 1'b0;
+      run_lanes(3'b110, POLL_NONE, -1, 0);
+      poll_pops = 1'b1;
       wait_lanes_idle();
-      for (int n = 0; n < LANES; n++) begin
-        check_final(n, 1, 1'b0);
+      check_final(0, 1, 1'b0);
+      for (int n = 1; n < LANES; n++) begin
+        check_counters(n, 1, 1'b0);
+        pop_slice_bytes(n);
       end
       wait_hclk(8);
       if (!pwr_en_idle) begin
@@ -1987,6 +2112,11 @@
         fail($sformatf("STATUS %h: isolation bit low after pwr_iso_en", value));
       end
 
+      // the power cycle clears the queues of lanes 1 and 2
+      for (int n = 1; n < LANES; n++) begin
+        restart_numbering(n);
+      end
+
       // lane 0 codes, lanes 1 and 2 are offered words they must not take
       start_lanes(3'b111, 1);
       run_lanes(3'b001, POLL_SLICES, -1, 0);
@@ -2015,6 +2145,9 @@
       if (source_next[1] != syntax_count[1] + 1 || source_next[2] != syntax_count[2] + 1) begin
         fail("lane 1 or 2 did not take exactly its SLICE word after isolation ended");
       end
+      for (int n = 1; n < LANES; n++) begin
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d after the power cycle", n));
+      end
       gap_percent[1] = 50;
       gap_percent[2] = 50;
       run_lanes(3'b110, POLL_SLICES, -1, 0);
@@ -2032,7 +2165,7 @@
         if (!same) begin
           fail($sformatf("lane %0d counters after the power cycle: BINS %0d BYTES %0d SLICES %h", n, counts[n][0], counts[n][1], counts[n][2]));
         end
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d empty at the end", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", n));
       end
       check_final(0, 2, 1'b0);
     endtask
