diff --git a/model/decoder.py b/model/decoder.py
index a15396a..e83eb1b 100644
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -281,9 +281,10 @@ class SliceDecoder:
         engine = self.engine
         mb = self.current
         if self.intra_slice:
+            # H.264 9.3.3.1.1.3: condTermFlagN is 0 only for an unavailable or I_NxN mbAddrN
             ctx = 3
             for neighbour in (self.neighbour_a(), self.neighbour_b()):
-                if neighbour is not None and neighbour.kind == "i16x16":
+                if neighbour is not None and neighbour.kind != "nxn":
                     ctx += 1
             mb.mb_type = self.intra_type(ctx, (6, 7, 8, 9, 10))
         elif engine.decision(14) == 0:
diff --git a/model/encoder.py b/model/encoder.py
index b51b817..b82f85a 100644
--- a/model/encoder.py
+++ b/model/encoder.py
@@ -337,7 +337,7 @@ class Lane:
         if self.intra_slice:
             first_ctx = 3
             for neighbour in (self.left, self.above):
-                if neighbour.available and neighbour.mb_class == CLASS_16X16:
+                if neighbour.available and (neighbour.mb_class == CLASS_16X16 or neighbour.base_mode):
                     first_ctx += 1
             self.intra_mb_type(mb_type, 3, first_ctx)
             return
diff --git a/model/gen.py b/model/gen.py
index 410f8e3..08a9067 100644
--- a/model/gen.py
+++ b/model/gen.py
@@ -180,7 +180,7 @@ class SliceWriter:
             delta = rng.randint(-26, 25) if self.chance("qp_delta") else 0
             self.pick(w.QP_DELTA, 0, force.get("qp_delta", delta) & 0x7F,
                       tuple(value & 0x7F for value in range(-26, 26)))
-            self.residual(kind, cbp_luma, cbp_chroma, force.get("density"), force.get("pattern"))
+            self.residual(kind, cbp_luma, cbp_chroma, force.get("density"), force.get("pattern"), force.get("dc"))
 
     def inter_prediction(self, mb_type, force):
         rng = self.rng
@@ -223,7 +223,7 @@ class SliceWriter:
                     aux = top_left | ((width - 1) << 4) | ((height - 1) << 6) | (component << 8)
                     self.pick(w.MVD, aux, value & 0xFFFF, MVD_OPTIONS)
 
-    def residual(self, kind, cbp_luma, cbp_chroma, density, pattern=None):
+    def residual(self, kind, cbp_luma, cbp_chroma, density, pattern=None, dc=None):
         # a pattern bit a block decides its coded_block_flag
         def values(count, bit):
             if pattern is None:
@@ -236,7 +236,7 @@ class SliceWriter:
             return coefficients
 
         if kind == "i16x16":
-            self.block(0, 0, values(16, 16))
+            self.block(0, 0, dc + [0] * (16 - len(dc)) if dc else values(16, 16))
         for index in range(16):
             block = raster_of(index)
             block8 = 2 * (block >> 3) + ((block & 3) >> 1)
@@ -384,12 +384,43 @@ def extreme_mvd_source(rng):
     return lambda: rng.choice(values)
 
 
+def ei_mb_type_slices(lane):
+    rng = random.Random(450 + lane)
+
+    # base_mode_flag = 1 macroblock left of one I_16x16 macroblock and above another
+    writer = SliceWriter(rng, lane, {}, True, 26, 0, 2, 0)
+    writer.macroblock([0], base_mode=1, cbp=0)
+    for _ in range(2):
+        writer.macroblock([0], base_mode=0, mb_type=1, chroma_pred=0, qp_delta=0, dc=[3, 0, -1])
+    stream = writer.finish()
+
+    # 2x2 slices whose last macroblock sees every pair of left and above neighbours among
+    # I_NxN, I_16x16 and base_mode_flag = 1, with both values of the bin. The first macroblock
+    # has no neighbour, and the next two have it as their only one.
+    for left in range(3):
+        for above in range(3):
+            for current in range(2):
+                corner = (left + above + current) % 3
+                writer = SliceWriter(rng, lane, {"density": 0.1}, True, 30, 0, 2, 0)
+                for kind in (corner, above, left, current):
+                    if kind == 2:
+                        writer.macroblock(base_mode=1)
+                    else:
+                        writer.macroblock(base_mode=0, mb_type=0 if kind == 0 else rng.randint(1, 24))
+                stream += writer.finish()
+    return stream
+
+
 def case_edges():
     lanes = []
     for lane in range(LANES):
         rng = random.Random(400 + lane)
         stream = []
 
+        # EI slices, mb_type bin 0 next to base_mode_flag = 1 macroblocks
+        if lane:
+            stream += ei_mb_type_slices(lane)
+
         # every neighbour class above and left of P_8x8 macroblocks with 4x4 sub-partitions,
         # some with two BASE words or none
         writer = SliceWriter(rng, lane, {"density": 0.3}, False, 0, 1, 6, 3)
@@ -545,6 +576,40 @@ def case_epb_off():
     return lanes
 
 
+def case_restart():
+    # one short P slice a lane; in lane 0 word 13 is an mb_qp_delta
+    lanes = []
+    for lane in range(LANES):
+        rng = random.Random(900 + lane)
+        writer = SliceWriter(rng, lane, {}, False, 26, 0, 4, 0)
+        writer.macroblock(skip=1)
+        writer.macroblock(skip=0, base_mode=0, mb_type=1, cbp=0x1F, qp_delta=-3)
+        for _ in range(6):
+            writer.macroblock()
+        lanes.append(writer.finish())
+    return lanes
+
+
+def skipped_slice(rng, lane, count, coded):
+    # P slice of skipped macroblocks but the numbers in coded; a run of about 900 skipped
+    # macroblocks writes two zero bytes and more
+    writer = SliceWriter(rng, lane, {"density": 0.1}, False, 30, 1, 60, 0)
+    for number in range(count):
+        writer.macroblock(skip=0 if number in coded else 1)
+    return writer.finish()
+
+
+def case_skip_run():
+    # a long slice, then a shorter one
+    lanes = []
+    for lane in range(LANES):
+        rng = random.Random(1000 + lane)
+        stream = skipped_slice(rng, lane, 3000, {rng.randrange(850, 950), rng.randrange(1850, 1950)})
+        stream += skipped_slice(rng, lane, 2000, {rng.randrange(850, 950)})
+        lanes.append(stream)
+    return lanes
+
+
 CASES = {
     "workload": (case_workload, True),
     "mixed": (case_mixed, True),
@@ -553,6 +618,9 @@ CASES = {
     "same_word": (case_same_word, True),
     "init3": (case_init3, True),
     "epb_off": (case_epb_off, False),
+    "restart": (case_restart, True),
+    "skip_run": (case_skip_run, True),
+    "skip_run_epb_off": (case_skip_run, False),
 }
 
 
diff --git a/tb/incana_ec_tb.sv b/tb/incana_ec_tb.sv
index c9202d7..abfc958 100644
--- a/tb/incana_ec_tb.sv
+++ b/tb/incana_ec_tb.sv
@@ -29,6 +29,11 @@ module incana_ec_tb;
   localparam real RATE_MIN_PCT = 98.0;
   localparam int TABLE_FREE_CYCLES = 60;
   localparam int TABLE_WAIT_CYCLES = 200;
+  localparam int CUT_WORDS = 13;
+  localparam int CUT_PAUSE = 100;
+  localparam int DROP_CYCLES = 64;
+  // a CTRL value reaches the lanes within 8 hclk cycles plus 11 clk cycles
+  localparam int CTRL_SETTLE_CYCLES = 32;
 
   localparam logic [4:0] KIND_SLICE = 5'h01;
 
@@ -182,7 +187,7 @@ module incana_ec_tb;
   // run options
   string test_name = "";
   string case_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "build/incana_ec_eco/src/tests/cases";
   real clk_period = 7.30;
   int seed = 1;
   logic [31:0] ctrl_value = CTRL_RESET;
@@ -195,6 +200,8 @@ module incana_ec_tb;
   int slice_first_byte [LANES * SLICES_MAX];
   logic [32:0] case_info [12];
   logic [32:0] table_image [TABLE_WORDS];
+  logic [8:0] other_bytes [STREAM_BYTES_MAX];
+  logic [24:0] other_sizes [SLICES_MAX];
   int syntax_count [LANES];
   int byte_count [LANES];
   int slice_count [LANES];
@@ -218,6 +225,9 @@ module incana_ec_tb;
   int pause_word [LANES];
   int pause_blocked [LANES];
   int pops [LANES];
+  int number_start [LANES];
+  int last_number [LANES];
+  bit outside_slice [LANES];
   bit poll_pops = 1'b1;
   logic [31:0] random_state [LANES];
 
@@ -309,6 +319,18 @@ module incana_ec_tb;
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
@@ -564,8 +586,9 @@ module incana_ec_tb;
     iso_hclk_run <= pwr_iso_en ? iso_hclk_run + 1 : 0;
     free_hclk_run <= pwr_iso_en ? 0 : free_hclk_run + 1;
     for (int n = 0; n < LANES; n++) begin
-      open_hclk_run[n] <= lane_open(n) ? open_hclk_run[n] + 1 : 0;
-      idle_hclk_run[n] <= lane_open(n) ? 0 : idle_hclk_run[n] + 1;
+      // a lane working through words outside a slice is neither open nor idle to the rules
+      open_hclk_run[n] <= (lane_open(n) && !outside_slice[n]) ? open_hclk_run[n] + 1 : 0;
+      idle_hclk_run[n] <= (lane_open(n) || outside_slice[n]) ? 0 : idle_hclk_run[n] + 1;
     end
   end
 
@@ -918,6 +941,9 @@ module incana_ec_tb;
         delivered_bytes[n] = 0;
         delivered_words[n] = 0;
         pops[n] = 0;
+        number_start[n] = 0;
+        last_number[n] = -1;
+        outside_slice[n] = 1'b0;
       end
     endtask
 
@@ -972,7 +998,7 @@ module incana_ec_tb;
         expect_reg(addr_bins(n), '0, '1, $sformatf("BINS%0d after reset", n));
         expect_reg(addr_bytes(n), '0, '1, $sformatf("BYTES%0d after reset", n));
         expect_reg(addr_slices(n), '0, 32'h8000_FFFF, $sformatf("SLICES%0d after reset", n));
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d after reset", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d after reset", n));
       end
     endtask
 
@@ -1044,10 +1070,23 @@ module incana_ec_tb;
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
@@ -1101,12 +1140,16 @@ module incana_ec_tb;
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
@@ -1400,14 +1443,17 @@ module incana_ec_tb;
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
@@ -1428,7 +1474,7 @@ module incana_ec_tb;
                    $sformatf("SLICES%0d after %0d passes", n, passes[n]));
         expect_reg(addr_bins(n), 32'(passes[n] * bin_count[n]), '1, $sformatf("BINS%0d after %0d passes", n, passes[n]));
         expect_reg(addr_bytes(n), 32'(passes[n] * byte_count[n]), '1, $sformatf("BYTES%0d after %0d passes", n, passes[n]));
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d empty at the end", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", n));
       end
     endtask
 
@@ -1712,6 +1758,7 @@ module incana_ec_tb;
       logic [31:0] value;
       logic early_error [3];
       int accept;
+      int queued;
 
       bring_up();
 
@@ -1735,12 +1782,23 @@ module incana_ec_tb;
 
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
@@ -1803,6 +1861,250 @@ module incana_ec_tb;
         table_index[4 * t + 3] = 512 * t + 2 * 47 + 1;
       end
       check_table_words(16);
+
+      lane_enable_reset();
+
+      // a slice cut by lane 0's enable, then words before the first SLICE word after a core reset
+      switch_case("restart");
+      ctrl_value = CTRL_RESET;
+      write_ok(ADDR_CTRL, ctrl_value);
+      ctrl_expected = ctrl_value;
+      wait_hclk(8);
+      wait_clk(16);
+      lane_enable_cut(1'b1);
+      lane_enable_cut(1'b0);
+
+      wait_between_edges();
+      rst_n_drive = 1'b0;
+      core_reset_recover();
+      wait_ready(3'b111);
+      words_before_slice(3'b111);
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
+    endtask
+
+    // another case for the steps that follow, loaded while every lane is idle
+    static task automatic switch_case(string name);
+      int elapsed;
+      elapsed = cycle;
+      case_name = name;
+      load_case();
+      cycle_limit += elapsed;
+      reset_lane_state();
+    endtask
+
+    // The expected bytes of slice number in each lane are taken from case name, which codes the same words with the
+    // other EPB setting. They are placed after the lane's bytes, and byte_count becomes the bytes of one pass.
+    static task automatic take_slice_from(string name, int number);
+      string folder;
+      int first;
+      int size;
+
+      folder = {case_dir, "/", name};
+      for (int n = 0; n < LANES; n++) begin
+        if (syntax_count[n] == 0) begin
+          continue;
+        end
+        for (int i = 0; i <= slice_count[n]; i++) begin
+          other_sizes[i] = '1;
+        end
+        $readmemh($sformatf("%s/slices%0d.hex", folder, n), other_sizes);
+        $readmemh($sformatf("%s/bs%0d.hex", folder, n), other_bytes);
+        if (other_sizes[slice_count[n] - 1][24] || !other_sizes[slice_count[n]][24]) begin
+          fatal($sformatf("case %s lane %0d does not have the %0d slices of case %s", name, n, slice_count[n], case_name));
+        end
+        first = 0;
+        for (int sl = 0; sl < number; sl++) begin
+          first += int'(other_sizes[sl][23:0]);
+        end
+        size = int'(other_sizes[number][23:0]);
+        for (int b = 0; b < size; b++) begin
+          stream_bytes[n * STREAM_BYTES_MAX + byte_count[n] + b] = other_bytes[first + b];
+        end
+        slice_first_byte[n * SLICES_MAX + number] = byte_count[n];
+        byte_count[n] += size - int'(slice_sizes[n * SLICES_MAX + number][23:0]);
+        slice_sizes[n * SLICES_MAX + number] = other_sizes[number];
+        $display("lane %0d slice %0d: %0d bytes from case %s", n, number, size, name);
+      end
+    endtask
+
+    static function automatic bit words_pending(bit [LANES-1:0] mask);
+      for (int n = 0; n < LANES; n++) begin
+        if (mask[n] && source_next[n] < source_total[n]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    static task automatic wait_words_taken(bit [LANES-1:0] mask);
+      progress_cycle = cycle;
+      while (words_pending(mask)) begin
+        if (cycle - progress_cycle > READY_TIMEOUT) begin
+          fatal($sformatf("lanes %b took no word for %0d cycles", mask, READY_TIMEOUT));
+        end
+        @(posedge clk);
+      end
+    endtask
+
+    static task automatic wait_ready(bit [LANES-1:0] mask);
+      for (int i = 0; (syn_ready & mask) != mask; i++) begin
+        if (i == READY_TIMEOUT) begin
+          fatal($sformatf("syn_ready %b, lanes %b not ready within %0d cycles", syn_ready, mask, READY_TIMEOUT));
+        end
+        @(posedge clk);
+      end
+    endtask
+
+    // The lanes in mask are offered the second half of their case's last slice, which they must drop without a
+    // stream word or a count, and then a whole pass of the case.
+    static task automatic words_before_slice(bit [LANES-1:0] mask);
+      logic [31:0] counts [LANES][3];
+      logic [31:0] value;
+      int words_before [LANES];
+      int last;
+
+      for (int n = 0; n < LANES; n++) begin
+        if (mask[n]) begin
+          read_ok(addr_bins(n), counts[n][0]);
+          read_ok(addr_bytes(n), counts[n][1]);
+          read_ok(addr_slices(n), counts[n][2]);
+        end
+      end
+
+      // second half of the last slice
+      for (int n = 0; n < LANES; n++) begin
+        if (mask[n]) begin
+          last = 0;
+          for (int i = 0; i < syntax_count[n]; i++) begin
+            if (syntax_words[n * SYNTAX_WORDS_MAX + i][47:43] == KIND_SLICE) begin
+              last = i;
+            end
+          end
+          words_before[n] = delivered_words[n];
+          outside_slice[n] = 1'b1;
+          source_next[n] = source_total[n] + (last + syntax_count[n] + 1) / 2;
+          source_total[n] += syntax_count[n];
+          source_on[n] = 1'b1;
+          $display("lane %0d: %0d words before its SLICE word", n, source_total[n] - source_next[n]);
+        end
+      end
+      wait_words_taken(mask);
+      wait_clk(DROP_CYCLES);
+      for (int n = 0; n < LANES; n++) begin
+        if (mask[n]) begin
+          if (delivered_words[n] != words_before[n]) begin
+            fail($sformatf("lane %0d: %0d stream words from words before its SLICE word", n, delivered_words[n] - words_before[n]));
+          end
+          expect_reg(addr_bins(n), counts[n][0], '1, $sformatf("BINS%0d after words before the SLICE word", n));
+          expect_reg(addr_bytes(n), counts[n][1], '1, $sformatf("BYTES%0d after words before the SLICE word", n));
+          outside_slice[n] = 1'b0;
+        end
+      end
+      wait_hclk(32);
+      read_status(value);
+
+      // then a whole pass
+      start_lanes(mask, 1);
+      run_lanes(mask, POLL_SLICES, -1, 0);
+      wait_lanes_idle();
+      for (int n = 0; n < LANES; n++) begin
+        if (mask[n]) begin
+          expect_reg(addr_bins(n), counts[n][0] + 32'(bin_count[n]), '1, $sformatf("BINS%0d after the pass", n));
+          expect_reg(addr_bytes(n), counts[n][1] + 32'(byte_count[n]), '1, $sformatf("BYTES%0d after the pass", n));
+          expect_reg(addr_slices(n), counts[n][2] + 32'(slice_count[n]), 32'h8000_FFFF, $sformatf("SLICES%0d after the pass", n));
+          expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", n));
+        end
+      end
+    endtask
+
+    // Lane 0's enable is cleared once the lane has taken CUT_WORDS words of its only slice, and set again CUT_PAUSE
+    // cycles later. The lane is then offered the rest of the cut slice, or only the word that came next, and must drop
+    // those words. A whole pass of the case follows.
+    static task automatic lane_enable_cut(bit rest);
+      int base;
+      int words_before;
+
+      if (slice_count[0] != 1 || syntax_count[0] <= CUT_WORDS + 1) begin
+        fatal($sformatf("case %s: lane 0 needs one slice of more than %0d words", case_name, CUT_WORDS + 1));
+      end
+      base = source_total[0];
+      source_total[0] = base + CUT_WORDS;
+      slice_target[0] = sink_slices[0] + 1;
+      source_on[0] = 1'b1;
+      wait_words_taken(3'b001);
+
+      // the enable is cleared and set again
+      write_ok(ADDR_CTRL, ctrl_value & ~32'h1);
+      ctrl_expected = ctrl_value & ~32'h1;
+      wait_clk(CUT_PAUSE);
+      if (syn_ready[0]) begin
+        fail("syn0_ready high while lane 0's enable is clear");
+      end
+      slice_target[0] = sink_slices[0];
+      slices_started[0] = sink_slices[0];
+      sink_offset[0] = 0;
+      restart_numbering(0);
+      write_ok(ADDR_CTRL, ctrl_value);
+      ctrl_expected = ctrl_value;
+      wait_ready(3'b001);
+
+      // rest of the slice, or its next word alone
+      words_before = delivered_words[0];
+      outside_slice[0] = 1'b1;
+      source_total[0] = rest ? base + syntax_count[0] : base + CUT_WORDS + 1;
+      wait_words_taken(3'b001);
+      wait_clk(DROP_CYCLES);
+      $display("lane 0: slice cut after %0d words, then %0d words of it offered again", CUT_WORDS,
+               source_total[0] - base - CUT_WORDS);
+      if (delivered_words[0] != words_before) begin
+        fail($sformatf("lane 0: %0d stream words from the cut slice after its enable was set again", delivered_words[0] - words_before));
+      end
+      expect_reg(addr_bins(0), '0, '1, "BINS0 after the words of the cut slice");
+      expect_reg(addr_bytes(0), '0, '1, "BYTES0 after the words of the cut slice");
+      outside_slice[0] = 1'b0;
+
+      // a whole pass from the next SLICE word
+      source_next[0] = base + syntax_count[0];
+      source_total[0] = base + 2 * syntax_count[0];
+      slice_target[0] = sink_slices[0] + slice_count[0];
+      run_lanes(3'b001, POLL_SLICES, -1, 0);
+      wait_lanes_idle();
+      check_final(0, 1, 1'b0);
     endtask
 
     // hresetn alone, optionally with hclk stopped throughout, then two accesses from the first cycle after it
@@ -1833,58 +2135,57 @@ module incana_ec_tb;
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
@@ -1894,11 +2195,22 @@ module incana_ec_tb;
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
@@ -1907,11 +2219,27 @@ module incana_ec_tb;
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
@@ -1932,6 +2260,10 @@ module incana_ec_tb;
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
@@ -1944,6 +2276,8 @@ module incana_ec_tb;
       read_status(value);
       start_lanes(3'b001, 1);
       run_lanes(3'b001, POLL_SLICES, 0, byte_count[0] + byte_count[0] / 3);
+      run_lanes(3'b001, POLL_NONE, 0, byte_count[0] + two_slices);
+      abandoned_slice_read(0, 1'b0);
       ahb_reset_pulse(1'b0);
       wait_core_ready();
       read_status(value);
@@ -1956,6 +2290,169 @@ module incana_ec_tb;
       if (!pwr_en_idle) begin
         fail("pwr_en_idle low while isolated");
       end
+
+      // a taken table write survives hresetn and the access behind it, a read and then a write
+      taken_table_write(1'b0);
+      taken_table_write(1'b1);
+      wait_clk(32);
+      check_final(0, 4, 1'b0);
+
+      // lanes 1 and 2 back for a case of long slices
+      wait_between_edges();
+      pwr_iso_en_drive = 1'b0;
+      wait_clk(16);
+      epb_through_ahb_reset();
+    endtask
+
+    // Each lane codes a long slice of skipped macroblocks, started with EPB 0, through an hresetn pulse that returns
+    // CTRL to its reset value. The slice keeps EPB 0 to its end, and the next slice, started after the pulse, takes
+    // EPB 1.
+    static task automatic epb_through_ahb_reset();
+      int delay;
+      int release_cycle;
+
+      // lanes reset, then enabled with EPB 0
+      switch_case("skip_run_epb_off");
+      take_slice_from("skip_run", 1);
+      write_ok(ADDR_CTRL, 32'h0);
+      wait_hclk(8);
+      wait_clk(16);
+      write_ok(ADDR_CTRL, CTRL_NO_EPB);
+      ctrl_expected = CTRL_NO_EPB;
+      wait_ready(3'b111);
+
+      start_lanes(3'b111, 1);
+      while (slices_started[0] == 0 || slices_started[1] == 0 || slices_started[2] == 0) begin
+        @(posedge clk);
+      end
+      delay = 600 + random_below(0, 1001);
+      wait_clk(delay);
+      if (sink_slices[0] != 0 || sink_slices[1] != 0 || sink_slices[2] != 0) begin
+        fatal("a lane finished its first slice before the AHB reset");
+      end
+
+      // three hclk cycles of hresetn
+      wait_between_edges();
+      hresetn_drive = 1'b0;
+      wait_hclk(2);
+      release_ahb();
+      release_cycle = cycle;
+      ctrl_expected = CTRL_RESET;
+      $display("hresetn %0d cycles after the slices started", delay);
+      wait_core_ready();
+      expect_reg(ADDR_CTRL, CTRL_RESET, '1, "CTRL after hresetn");
+
+      run_lanes(3'b111, POLL_SLICES, -1, 0);
+      finish_checks(3'b111, 1);
+      for (int n = 0; n < LANES; n++) begin
+        if (slice_accept_cycle[n] - release_cycle < CTRL_SETTLE_CYCLES) begin
+          fail($sformatf("lane %0d took its second SLICE word %0d cycles after hresetn", n, slice_accept_cycle[n] - release_cycle));
+        end
+      end
+    endtask
+
+    // Lane 0 starts a pass with its I slice, and a TABLE write of set 0 word 7 waits for table 0 behind it.
+    // hresetn abandons the write after the core side has taken it, and a TABLE access of set 1 word 9 follows in
+    // the first cycle after the release. The abandoned write must still reach the table, and the access behind it
+    // must neither replace it nor be served twice. The changed words are written back before lane 0 reaches a slice
+    // that reads them.
+    static task automatic taken_table_write(bit other_write);
+      int word;
+      int other;
+      int started;
+      int start;
+      logic [31:0] new_low;
+      logic [31:0] new_high;
+      logic [31:0] other_low;
+      logic [31:0] other_high;
+      logic [31:0] low;
+      logic [31:0] high;
+      string what;
+
+      word = 2 * 7;
+      other = 512 + 2 * 9;
+      what = other_write ? "write" : "read";
+      new_low = ~table_image[word][31:0];
+      new_high = ~table_image[word + 1][31:0];
+      other_low = other_write ? ~table_image[other][31:0] : table_image[other][31:0];
+      other_high = other_write ? ~table_image[other + 1][31:0] : table_image[other + 1][31:0];
+      if (slice_set(0) != 0) begin
+        fatal("lane 0's first slice does not start on table 0");
+      end
+
+      // table 0 is read for 256 cycles from the SLICE word
+      started = slices_started[0];
+      start_lanes(3'b001, 1);
+      while (slices_started[0] == started) begin
+        @(posedge clk);
+      end
+      start = slice_accept_cycle[0];
+      while (cycle < start + 40) begin
+        @(posedge clk);
+      end
+      write_ok(ADDR_TABLE + 32'(4 * word), new_low);
+      xfer_set(0, ADDR_TABLE + 32'(4 * (word + 1)), 1'b1, new_high);
+      ahb_request = 1;
+      wait_hclk(30);
+      if (ahb_request == 0 || cycle - start > 200) begin
+        fatal($sformatf("the TABLE write did not wait for table 0 (%0d cycles after the SLICE word)", cycle - start));
+      end
+
+      // hresetn for three cycles, released at an edge; the master sees the abandoned write end during the reset
+      ahb_drive_point();
+      hresetn_drive = 1'b0;
+      wait_hclk(3);
+      release_ahb();
+      ctrl_expected = CTRL_RESET;
+      if (ahb_request != 0) begin
+        fatal("the abandoned TABLE write still waits after hresetn");
+      end
+      if (other_write) begin
+        xfer_set(0, ADDR_TABLE + 32'(4 * other), 1'b1, other_low);
+        xfer_set(1, ADDR_TABLE + 32'(4 * (other + 1)), 1'b1, other_high);
+        ahb_run(2);
+        if (xfer_error[0] || xfer_error[1]) begin
+          fail("TABLE write of set 1 word 9 after hresetn ended with an ERROR response");
+        end
+      end else begin
+        xfer_set(0, ADDR_TABLE + 32'(4 * other), 1'b0, '0);
+        ahb_run(1);
+        if (xfer_error[0] || xfer_rdata[0] != other_low) begin
+          fail($sformatf("TABLE read of set 1 word 9 after hresetn: %h (error %0d), expected %h", xfer_rdata[0],
+                         xfer_error[0], other_low));
+        end
+      end
+
+      $display("TABLE %s of set 1 word 9 after hresetn: done %0d clk cycles after its address phase, %0d after the SLICE word",
+               what, xfer_done_cycle[other_write ? 1 : 0] - xfer_issue_cycle[other_write ? 1 : 0],
+               xfer_done_cycle[other_write ? 1 : 0] - start);
+
+      wait_clk(400);
+      read_ok(ADDR_TABLE + 32'(4 * word), low);
+      read_ok(ADDR_TABLE + 32'(4 * (word + 1)), high);
+      $display("TABLE write taken before hresetn, then a %s of set 1 word 9: set 0 word 7 reads %h %h, written %h %h",
+               what, low, high, new_low, new_high);
+      if (low != new_low || high != new_high) begin
+        fail($sformatf("set 0 word 7 reads %h %h after hresetn and a TABLE %s behind its write, expected %h %h",
+                       low, high, what, new_low, new_high));
+      end
+      read_ok(ADDR_TABLE + 32'(4 * other), low);
+      read_ok(ADDR_TABLE + 32'(4 * (other + 1)), high);
+      if (low != other_low || high != other_high) begin
+        fail($sformatf("set 1 word 9 reads %h %h after the TABLE %s, expected %h %h", low, high, what, other_low,
+                       other_high));
+      end
+
+      write_ok(ADDR_TABLE + 32'(4 * word), table_image[word][31:0]);
+      write_ok(ADDR_TABLE + 32'(4 * (word + 1)), table_image[word + 1][31:0]);
+      if (other_write) begin
+        write_ok(ADDR_TABLE + 32'(4 * other), table_image[other][31:0]);
+        write_ok(ADDR_TABLE + 32'(4 * (other + 1)), table_image[other + 1][31:0]);
+      end
+      if (slices_started[0] != started + 1) begin
+        fatal("lane 0 started another slice while the table words were changed");
+      end
+      run_lanes(3'b001, POLL_SLICES, -1, 0);
     endtask
 
     // power-down and power-up of lanes 1 and 2 while lane 0 codes
@@ -1968,10 +2465,17 @@ module incana_ec_tb;
 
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
@@ -1987,6 +2491,11 @@ module incana_ec_tb;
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
@@ -2015,6 +2524,9 @@ module incana_ec_tb;
       if (source_next[1] != syntax_count[1] + 1 || source_next[2] != syntax_count[2] + 1) begin
         fail("lane 1 or 2 did not take exactly its SLICE word after isolation ended");
       end
+      for (int n = 1; n < LANES; n++) begin
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d after the power cycle", n));
+      end
       gap_percent[1] = 50;
       gap_percent[2] = 50;
       run_lanes(3'b110, POLL_SLICES, -1, 0);
@@ -2032,9 +2544,21 @@ module incana_ec_tb;
         if (!same) begin
           fail($sformatf("lane %0d counters after the power cycle: BINS %0d BYTES %0d SLICES %h", n, counts[n][0], counts[n][1], counts[n][2]));
         end
-        expect_reg(addr_slice_bytes(n), '0, 32'h8000_0000, $sformatf("SLICE_BYTES%0d empty at the end", n));
+        expect_reg(addr_slice_bytes(n), '0, '1, $sformatf("SLICE_BYTES%0d empty at the end", n));
       end
       check_final(0, 2, 1'b0);
+
+      // a second power cycle, after which lanes 1 and 2 are first offered words from the middle of a slice
+      wait_between_edges();
+      pwr_iso_en_drive = 1'b1;
+      wait_clk(12);
+      for (int n = 1; n < LANES; n++) begin
+        restart_numbering(n);
+      end
+      wait_between_edges();
+      pwr_iso_en_drive = 1'b0;
+      wait_ready(3'b110);
+      words_before_slice(3'b110);
     endtask
 
   endclass
@@ -2048,7 +2572,7 @@ module incana_ec_tb;
       seed = 1;
     end
     if (!$value$plusargs("case_dir=%s", case_dir)) begin
-      case_dir = "tests/cases";
+      case_dir = "build/incana_ec_eco/src/tests/cases";
     end
 
     // each run's case, and the CTRL value that case was coded with
