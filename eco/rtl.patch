diff --git a/constraints/incana_ec.upf b/constraints/incana_ec.upf
index 889c412..b2116b0 100644
--- a/constraints/incana_ec.upf
+++ b/constraints/incana_ec.upf
@@ -52,6 +52,12 @@ foreach lane {1 2} {
 for {set bit 0} {$bit < 5} {incr bit} {
   lappend clamped_low "u_sw/scan_out\[$bit\]"
 }
+# the slice numbers come last, as in the RTL, so the older clamps keep their indices
+foreach lane {1 2} {
+  for {set bit 0} {$bit < 7} {incr bit} {
+    lappend clamped_low "u_sw/sq${lane}_number\[$bit\]"
+  }
+}
 set low_clamps {}
 foreach port $clamped_low {
   lappend low_clamps [list "u_iso/g_low\[[llength $low_clamps]\].u_clamp" $port]
diff --git a/rtl/ec_binz.sv b/rtl/ec_binz.sv
index f560452..011ee17 100644
--- a/rtl/ec_binz.sv
+++ b/rtl/ec_binz.sv
@@ -81,6 +81,7 @@ module ec_binz
   logic [3:0] emit_rule;
   logic       emit_last;
   logic       emit_blocked;
+  logic       emit_open;
   logic [1:0] next_phase;
   logic       bin_free;
   logic       advance;
@@ -478,6 +479,7 @@ module ec_binz
         emit_event = 1'b0;
       end
     endcase
+
     if (!emit_event) begin
       emit_real = 1'b0;
     end
@@ -487,6 +489,9 @@ module ec_binz
   assign emit_blocked = (emit_event && emit_real && emit_kind == BIN_REGULAR && init_busy)
                      || (kind == KIND_SLICE && init_busy);
 
+  // a word before the next SLICE word gives no bin, as a word of an unknown kind
+  assign emit_open = slice_open || kind == KIND_SLICE;
+
   assign bin_free = !bin_valid || bin_accept;
   assign advance = word_loaded && bin_free && !emit_blocked;
   assign load = !word_loaded || (advance && emit_last);
@@ -545,7 +550,7 @@ module ec_binz
       bin_word_aux <= '0;
       bin_word_value <= '0;
     end else if (bin_free) begin
-      bin_valid <= advance && emit_event;
+      bin_valid <= advance && emit_event && emit_open;
       if (advance) begin
         bin_real <= emit_real;
         bin_kind <= emit_kind;
diff --git a/rtl/ec_ctxsel.sv b/rtl/ec_ctxsel.sv
index f749767..113becb 100644
--- a/rtl/ec_ctxsel.sv
+++ b/rtl/ec_ctxsel.sv
@@ -256,9 +256,10 @@ module ec_ctxsel
         term_a = left_avail && left.mb_class != CLASS_SKIP;
         term_b = above_avail && above.mb_class != CLASS_SKIP;
       end
+      // a base_mode_flag = 1 neighbour is not I_NxN, so it gives 1 as I_16x16 does
       RULE_MB_TYPE: begin
-        term_a = left_avail && left.mb_class == CLASS_I16X16;
-        term_b = above_avail && above.mb_class == CLASS_I16X16;
+        term_a = left_avail && (left.mb_class == CLASS_I16X16 || left.base_mode);
+        term_b = above_avail && (above.mb_class == CLASS_I16X16 || above.base_mode);
       end
       RULE_CHROMA_PRED: begin
         term_a = left_avail && left.mb_class[1] && left.chroma_pred_nonzero;
diff --git a/rtl/ec_init.sv b/rtl/ec_init.sv
index cd73da5..773ecdb 100644
--- a/rtl/ec_init.sv
+++ b/rtl/ec_init.sv
@@ -1,6 +1,8 @@
 module ec_init (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
+  output logic             engine_rst_n,
   input  logic [2:0]       init_req,
   input  logic [2:0][1:0]  init_set,
   output logic [2:0]       init_valid,
@@ -45,8 +47,8 @@ module ec_init (
   end
 
   // a lane joins its table's sweep at the current word and wraps, so it never waits for another lane
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
       read_addr <= '0;
     end else begin
       for (int t = 0; t < 4; t++) begin
@@ -69,8 +71,8 @@ module ec_init (
   logic [2:0]      data_last;
   logic [2:0][7:0] data_word;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
       claimed <= 3'b000;
       running <= 3'b000;
       read_count <= '0;
@@ -126,8 +128,8 @@ module ec_init (
 
   assign window_grant = table_req && !window_active && !table_busy[table_set];
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
       window_active <= 1'b0;
       window_read <= 1'b0;
       window_out <= 1'b0;
@@ -149,7 +151,9 @@ module ec_init (
   // Table macro pins. The core reset is asserted asynchronously, at any time in a cycle, and the macros need their
   // inputs stable around the clock edge. Every pin is therefore driven by a flip-flop without reset, so it changes
   // only after a rising edge of clk, and the enables are cleared through core_run, which samples the core reset at
-  // the clock edge. Reads and writes decided in one cycle reach the macros in the next.
+  // the clock edge. The flops that feed the pin flops (the engine's above and the register file's table_req) are
+  // reset through core_run too, because a reset that cleared them between edges could reach one pin flop before
+  // the edge and another after it. Reads and writes decided in one cycle reach the macros in the next.
   logic [3:0]       table_enable;
   logic [3:0]       table_write_enable;
   logic [3:0][7:0]  table_addr;
@@ -174,6 +178,9 @@ module ec_init (
     core_run <= rst_n;
   end
 
+  // scan drives the reset from the pin
+  assign engine_rst_n = test_mode ? rst_n : core_run;
+
   always_ff @(posedge clk) begin
     pin_enable <= core_run ? table_enable : 4'b0000;
     pin_write <= core_run ? table_write_enable : 4'b0000;
diff --git a/rtl/ec_lane.sv b/rtl/ec_lane.sv
index 576de2f..98dad38 100644
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -29,6 +29,7 @@ module ec_lane #(
   output logic [15:0] cnt_slices,
   output logic        sq_valid,
   output logic [23:0] sq_bytes,
+  output logic [6:0]  sq_number,
   output logic        sq_overflow,
   input  logic        sq_pop,
 
@@ -327,9 +328,11 @@ module ec_lane #(
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number_out(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
-    .busy(pack_busy)
+    .busy(pack_busy),
+    .start_issued(bin_valid && bin_kind == ec_pkg::BIN_START)
   );
 
   ec_ofifo u_ofifo (
diff --git a/rtl/ec_pack.sv b/rtl/ec_pack.sv
index 6ac4d15..a042719 100644
--- a/rtl/ec_pack.sv
+++ b/rtl/ec_pack.sv
@@ -21,10 +21,14 @@ module ec_pack (
   output logic [15:0] cnt_slices,
   output logic        sq_valid,
   output logic [23:0] sq_bytes,
+  output logic [6:0]  sq_number_out,
   output logic        sq_overflow,
   input  logic        sq_pop,
 
-  output logic        busy
+  output logic        busy,
+
+  // slice start on the bin interface
+  input  logic        start_issued
 );
 
   // be_hold follows two queued entries by a cycle. The four bins in flight by
@@ -97,11 +101,13 @@ module ec_pack (
 
   // slice byte-count queue
   logic [7:0][23:0] sq_queue;
+  logic [7:0][6:0]  sq_number;
   logic [2:0]       sq_head;
   logic [2:0]       sq_tail;
   logic [3:0]       sq_level;
   logic             sq_push;
   logic [23:0]      sq_push_bytes;
+  logic [6:0]       sq_push_number;
   logic             sq_remove;
 
   // join token, its carry at the lowest held bit
@@ -250,14 +256,39 @@ module ec_pack (
   end
 
   // emulation prevention
-  // the enable comes from the register file across the die, so a local copy starts the byte count's path
-  logic epb;
+  // A slice keeps the enable that it had when its start crossed the bin interface. epb holds that of the slice in
+  // word assembly and epb_pending those of up to two slices started behind it. A fourth start waits for the third
+  // slice's table load, whose drain stops at be_hold, and the second slice's end keeps be_hold high until the
+  // first slice's last byte is taken.
+  logic       epb;
+  logic [1:0] epb_slices;
+  logic [1:0] epb_pending;
+  logic       epb_pop;
+  logic       epb_push;
+  logic [1:0] epb_position;
+
+  assign epb_pop = take && byte_end && epb_slices != 2'd0;
+  assign epb_position = epb_slices - {1'b0, epb_pop};
+  assign epb_push = start_issued && epb_position != 2'd3;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       epb <= 1'b1;
+      epb_slices <= '0;
+      epb_pending <= '0;
     end else begin
-      epb <= cfg_epb;
+      if (epb_pop) begin
+        epb <= epb_pending[0];
+        epb_pending[0] <= epb_pending[1];
+      end
+      if (epb_push) begin
+        case (epb_position)
+          2'd0: epb <= cfg_epb;
+          2'd1: epb_pending[0] <= cfg_epb;
+          default: epb_pending[1] <= cfg_epb;
+        endcase
+      end
+      epb_slices <= epb_position + {1'b0, epb_push};
     end
   end
 
@@ -365,13 +396,17 @@ module ec_pack (
 
   assign sq_push = closed;
   assign sq_push_bytes = cnt_bytes[23:0] - slice_start;
+  // the number is the count that includes the slice, the same sum that cnt_slices takes in this cycle
+  assign sq_push_number = 7'(cnt_slices + 16'd1);
   assign sq_remove = sq_pop && sq_level != 4'd0;
   assign sq_valid = sq_level != 4'd0;
   assign sq_bytes = sq_queue[sq_head];
+  assign sq_number_out = sq_number[sq_head];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sq_queue <= '0;
+      sq_number <= '0;
       sq_head <= '0;
       sq_tail <= '0;
       sq_level <= '0;
@@ -380,6 +415,7 @@ module ec_pack (
       sq_head <= sq_head + {2'b0, sq_remove};
       if (sq_push && (sq_level != 4'd8 || sq_remove)) begin
         sq_queue[sq_tail] <= sq_push_bytes;
+        sq_number[sq_tail] <= sq_push_number;
         sq_tail <= sq_tail + 3'd1;
         sq_level <= sq_level + 4'd1 - {3'b0, sq_remove};
       end else begin
diff --git a/rtl/ec_regs.sv b/rtl/ec_regs.sv
index 4979a17..e10118f 100644
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -18,6 +18,7 @@ module ec_regs (
 
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             engine_rst_n,
   output logic [2:0]       cfg_lane_enable,
   output logic             cfg_epb,
   input  logic [2:0]       lane_idle,
@@ -27,6 +28,7 @@ module ec_regs (
   input  logic [2:0][15:0] cnt_slices,
   input  logic [2:0]       sq_valid,
   input  logic [2:0][23:0] sq_bytes,
+  input  logic [2:0][6:0]  sq_number,
   input  logic [2:0]       sq_overflow,
   output logic [2:0]       sq_pop,
   output logic             table_req,
@@ -66,7 +68,7 @@ module ec_regs (
   ec_regs_core u_core (
     .clk(clk),
     .rst_n(rst_n),
-    .ahb_rst_n(ahb_rst_n),
+    .engine_rst_n(engine_rst_n),
     .cfg_req(cfg_req),
     .cfg_ack(cfg_ack),
     .cfg_data(cfg_hold),
@@ -86,6 +88,7 @@ module ec_regs (
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
     .table_req(table_req),
@@ -97,7 +100,9 @@ module ec_regs (
     .table_read_data(table_read_data)
   );
 
-  // core signals into the ahb domain, cleared by the core reset so that an ahb reset never hides them
+  // Core signals into the ahb domain. These synchronizers have no reset: the core reset's values pass through
+  // both stages, so neither reset changes their outputs between hclk edges, and an ahb reset never hides the
+  // core's state.
   logic       cfg_req_sync;
   logic       access_ack_sync;
   logic       core_ready_sync;
@@ -105,35 +110,47 @@ module ec_regs (
   logic       iso_sync;
 
   ec_sync #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
+    .WIDTH(1)
   ) u_cfg_req_sync (
     .clk(hclk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(cfg_req),
     .q(cfg_req_sync)
   );
 
   ec_sync #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
+    .WIDTH(1)
   ) u_access_ack_sync (
     .clk(hclk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(access_ack),
     .q(access_ack_sync)
   );
 
   ec_sync #(
-    .WIDTH(5),
-    .RESET_VALUE(5'b11110)
+    .WIDTH(5)
   ) u_status_sync (
     .clk(hclk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d({iso, lane_idle_core, core_ready}),
     .q({iso_sync, lane_idle_sync, core_ready_sync})
   );
 
+  // The core side's table request, so that the crossing waits until an abandoned table step is done. The AHB
+  // reset sets both stages, so the crossing waits at least for the sample of the third hclk edge after hresetn
+  // rises, by which a request that the core side took around the assertion shows here.
+  logic table_req_sync;
+
+  ec_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b1)
+  ) u_table_req_sync (
+    .clk(hclk),
+    .rst_n(ahb_rst_n),
+    .d(table_req),
+    .q(table_req_sync)
+  );
+
   // address phase decode
   logic [15:0] offset;
   logic        accept;
@@ -287,8 +304,10 @@ module ec_regs (
     end
   end
 
+  // The core side can still see the acknowledge high, and take cfg_hold, for two clk cycles after hresetn clears
+  // it, so cfg_hold is not loaded again until the AHB reset is released.
   always_ff @(posedge hclk) begin
-    if (cfg_req_sync && !cfg_ack) begin
+    if (cfg_req_sync && !cfg_ack && ahb_rst_n) begin
       cfg_hold <= {ctrl_epb, ctrl_lane_enable};
     end
   end
@@ -316,7 +335,7 @@ module ec_regs (
       cross_error <= 1'b0;
       case (cross_state)
         CROSS_SETTLE: begin
-          if (!access_ack_sync) begin
+          if (!access_ack_sync && !table_req_sync) begin
             cross_state <= CROSS_IDLE;
           end
         end
diff --git a/rtl/ec_regs_core.sv b/rtl/ec_regs_core.sv
index 4933276..0774bcb 100644
--- a/rtl/ec_regs_core.sv
+++ b/rtl/ec_regs_core.sv
@@ -1,7 +1,7 @@
 module ec_regs_core (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             ahb_rst_n,
+  input  logic             engine_rst_n,
 
   output logic             cfg_req,
   input  logic             cfg_ack,
@@ -24,6 +24,7 @@ module ec_regs_core (
   input  logic [2:0][15:0] cnt_slices,
   input  logic [2:0]       sq_valid,
   input  logic [2:0][23:0] sq_bytes,
+  input  logic [2:0][6:0]  sq_number,
   input  logic [2:0]       sq_overflow,
   output logic [2:0]       sq_pop,
 
@@ -36,26 +37,24 @@ module ec_regs_core (
   input  logic [63:0]      table_read_data
 );
 
-  // the ahb reset clears the synchronizers of ahb signals, so a core reset never hides them
+  // ahb signals into the core domain, without reset for the same reason as the core signals in ec_regs
   logic cfg_ack_sync;
   logic access_req_sync;
 
   ec_sync #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
+    .WIDTH(1)
   ) u_cfg_ack_sync (
     .clk(clk),
-    .rst_n(ahb_rst_n),
+    .rst_n(1'b1),
     .d(cfg_ack),
     .q(cfg_ack_sync)
   );
 
   ec_sync #(
-    .WIDTH(1),
-    .RESET_VALUE(1'b0)
+    .WIDTH(1)
   ) u_access_req_sync (
     .clk(clk),
-    .rst_n(ahb_rst_n),
+    .rst_n(1'b1),
     .d(access_req),
     .q(access_req_sync)
   );
@@ -110,7 +109,8 @@ module ec_regs_core (
       2'd0: counter_value = cnt_bins[access_lane];
       2'd1: counter_value = cnt_bytes[access_lane];
       2'd2: counter_value = {sq_overflow[access_lane], 15'd0, cnt_slices[access_lane]};
-      default: counter_value = {sq_valid[access_lane], 7'd0, sq_bytes[access_lane]};
+      // an empty queue reads as zero, because its head slot keeps an old entry
+      default: counter_value = sq_valid[access_lane] ? {1'b1, sq_number[access_lane], sq_bytes[access_lane]} : 32'd0;
     endcase
   end
 
@@ -130,7 +130,6 @@ module ec_regs_core (
     if (!rst_n) begin
       access_state <= ACCESS_SETTLE;
       access_ack <= 1'b0;
-      table_req <= 1'b0;
       request_dropped <= 1'b0;
       sq_pop <= 3'b000;
     end else begin
@@ -144,7 +143,6 @@ module ec_regs_core (
         ACCESS_IDLE: begin
           if (access_req_sync) begin
             if (access_table) begin
-              table_req <= 1'b1;
               request_dropped <= 1'b0;
               access_state <= ACCESS_TABLE;
             end else begin
@@ -161,7 +159,6 @@ module ec_regs_core (
             request_dropped <= 1'b1;
           end
           if (table_done) begin
-            table_req <= 1'b0;
             if (request_dropped || !access_req_sync) begin
               access_state <= ACCESS_IDLE;
             end else begin
@@ -180,6 +177,17 @@ module ec_regs_core (
     end
   end
 
+  // table request to the engine, cleared with the engine's own flops
+  always_ff @(posedge clk or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
+      table_req <= 1'b0;
+    end else if (access_state == ACCESS_IDLE && access_req_sync && access_table) begin
+      table_req <= 1'b1;
+    end else if (access_state == ACCESS_TABLE && table_done) begin
+      table_req <= 1'b0;
+    end
+  end
+
   // read data, held while the acknowledge is high
   always_ff @(posedge clk) begin
     if (access_state == ACCESS_IDLE && access_req_sync && !access_table) begin
diff --git a/rtl/ec_sw.sv b/rtl/ec_sw.sv
index 20e701b..a4a2192 100644
--- a/rtl/ec_sw.sv
+++ b/rtl/ec_sw.sv
@@ -31,6 +31,7 @@ module ec_sw #(
   output logic [15:0] cnt1_slices,
   output logic        sq1_valid,
   output logic [23:0] sq1_bytes,
+  output logic [6:0]  sq1_number,
   output logic        sq1_overflow,
   input  logic        sq1_pop,
   output logic        idle1,
@@ -54,6 +55,7 @@ module ec_sw #(
   output logic [15:0] cnt2_slices,
   output logic        sq2_valid,
   output logic [23:0] sq2_bytes,
+  output logic [6:0]  sq2_number,
   output logic        sq2_overflow,
   input  logic        sq2_pop,
   output logic        idle2
@@ -102,6 +104,7 @@ module ec_sw #(
     .cnt_slices(cnt1_slices),
     .sq_valid(sq1_valid),
     .sq_bytes(sq1_bytes),
+    .sq_number(sq1_number),
     .sq_overflow(sq1_overflow),
     .sq_pop(sq1_pop),
     .idle(lane1_idle)
@@ -150,6 +153,7 @@ module ec_sw #(
     .cnt_slices(cnt2_slices),
     .sq_valid(sq2_valid),
     .sq_bytes(sq2_bytes),
+    .sq_number(sq2_number),
     .sq_overflow(sq2_overflow),
     .sq_pop(sq2_pop),
     .idle(lane2_idle)
diff --git a/rtl/incana_ec.sv b/rtl/incana_ec.sv
index 0b5054c..66661f4 100644
--- a/rtl/incana_ec.sv
+++ b/rtl/incana_ec.sv
@@ -60,6 +60,8 @@ module incana_ec #(
   localparam int EN_CHAINS = 5;
   localparam int AO_CHAINS = 8 - EN_CHAINS;
   localparam int LANE_CLAMPS = 146;
+  localparam int NUMBER_CLAMPS = 7;
+  localparam int LOW_CLAMPS = 2*LANE_CLAMPS + EN_CHAINS + 2*NUMBER_CLAMPS;
 
   // core reset
   logic core_rst_n;
@@ -92,10 +94,12 @@ module incana_ec #(
   logic [2:0][15:0]  cnt_slices;
   logic [2:0]        sq_valid;
   logic [2:0][23:0]  sq_bytes;
+  logic [2:0][6:0]   sq_number;
   logic [2:0]        sq_overflow;
   logic [2:0]        sq_pop;
 
   // table window
+  logic        engine_rst_n;
   logic        table_req;
   logic        table_write;
   logic [1:0]  table_set;
@@ -131,6 +135,7 @@ module incana_ec #(
     .cnt_slices(cnt_slices[0]),
     .sq_valid(sq_valid[0]),
     .sq_bytes(sq_bytes[0]),
+    .sq_number(sq_number[0]),
     .sq_overflow(sq_overflow[0]),
     .sq_pop(sq_pop[0]),
     .idle(lane_idle[0])
@@ -149,6 +154,7 @@ module incana_ec #(
   logic [15:0] sw1_cnt_slices;
   logic        sw1_sq_valid;
   logic [23:0] sw1_sq_bytes;
+  logic [6:0]  sw1_sq_number;
   logic        sw1_sq_overflow;
   logic        sw1_idle;
   logic        sw2_syn_ready;
@@ -163,6 +169,7 @@ module incana_ec #(
   logic [15:0] sw2_cnt_slices;
   logic        sw2_sq_valid;
   logic [23:0] sw2_sq_bytes;
+  logic [6:0]  sw2_sq_number;
   logic        sw2_sq_overflow;
   logic        sw2_idle;
   logic [EN_CHAINS-1:0] sw_scan_out;
@@ -195,6 +202,7 @@ module incana_ec #(
     .cnt1_slices(sw1_cnt_slices),
     .sq1_valid(sw1_sq_valid),
     .sq1_bytes(sw1_sq_bytes),
+    .sq1_number(sw1_sq_number),
     .sq1_overflow(sw1_sq_overflow),
     .sq1_pop(sq_pop[1]),
     .idle1(sw1_idle),
@@ -217,18 +225,23 @@ module incana_ec #(
     .cnt2_slices(sw2_cnt_slices),
     .sq2_valid(sw2_sq_valid),
     .sq2_bytes(sw2_sq_bytes),
+    .sq2_number(sw2_sq_number),
     .sq2_overflow(sw2_sq_overflow),
     .sq2_pop(sq_pop[2]),
     .idle2(sw2_idle)
   );
 
   // clamps on every switched output
-  logic [2*LANE_CLAMPS+EN_CHAINS-1:0] clamp_low_in;
-  logic [2*LANE_CLAMPS+EN_CHAINS-1:0] clamp_low_out;
-  logic [1:0]                         clamp_high_in;
-  logic [1:0]                         clamp_high_out;
+  // the slice numbers are placed above the scan outputs, which keeps the index of every older clamp in u_iso and
+  // in the power intent
+  logic [LOW_CLAMPS-1:0] clamp_low_in;
+  logic [LOW_CLAMPS-1:0] clamp_low_out;
+  logic [1:0]            clamp_high_in;
+  logic [1:0]            clamp_high_out;
 
   assign clamp_low_in = {
+    sw2_sq_number,
+    sw1_sq_number,
     sw_scan_out,
     sw2_syn_ready,
     sw2_bs_data,
@@ -264,7 +277,7 @@ module incana_ec #(
   };
 
   ec_iso #(
-    .LOW_WIDTH(2*LANE_CLAMPS+EN_CHAINS),
+    .LOW_WIDTH(LOW_CLAMPS),
     .HIGH_WIDTH(2)
   ) u_iso (
     .iso(iso),
@@ -276,6 +289,8 @@ module incana_ec #(
   );
 
   assign {
+    sq_number[2],
+    sq_number[1],
     scan_out[7:AO_CHAINS],
     syn2_ready,
     bs2_data,
@@ -331,6 +346,8 @@ module incana_ec #(
   ec_init u_init (
     .clk(clk),
     .rst_n(core_rst_n),
+    .test_mode(test_mode),
+    .engine_rst_n(engine_rst_n),
     .init_req(init_req),
     .init_set(init_set),
     .init_valid(init_valid),
@@ -363,6 +380,7 @@ module incana_ec #(
     .hresp(hresp),
     .clk(clk),
     .rst_n(core_rst_n),
+    .engine_rst_n(engine_rst_n),
     .cfg_lane_enable(cfg_lane_enable),
     .cfg_epb(cfg_epb),
     .lane_idle(lane_idle),
@@ -372,6 +390,7 @@ module incana_ec #(
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
     .table_req(table_req),
