diff --git a/rtl/ec_lane.sv b/rtl/ec_lane.sv
index 576de2f..db9e3cb 100644
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -29,6 +29,7 @@ module ec_lane #(
   output logic [15:0] cnt_slices,
   output logic        sq_valid,
   output logic [23:0] sq_bytes,
+  output logic [6:0]  sq_number,
   output logic        sq_overflow,
   input  logic        sq_pop,
 
@@ -327,6 +328,7 @@ module ec_lane #(
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number_out(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
     .busy(pack_busy)
diff --git a/rtl/ec_pack.sv b/rtl/ec_pack.sv
index 6ac4d15..a5232e2 100644
--- a/rtl/ec_pack.sv
+++ b/rtl/ec_pack.sv
@@ -21,6 +21,7 @@ module ec_pack (
   output logic [15:0] cnt_slices,
   output logic        sq_valid,
   output logic [23:0] sq_bytes,
+  output logic [6:0]  sq_number_out,
   output logic        sq_overflow,
   input  logic        sq_pop,
 
@@ -97,11 +98,13 @@ module ec_pack (
 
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
@@ -365,13 +368,17 @@ module ec_pack (
 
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
@@ -380,6 +387,7 @@ module ec_pack (
       sq_head <= sq_head + {2'b0, sq_remove};
       if (sq_push && (sq_level != 4'd8 || sq_remove)) begin
         sq_queue[sq_tail] <= sq_push_bytes;
+        sq_number[sq_tail] <= sq_push_number;
         sq_tail <= sq_tail + 3'd1;
         sq_level <= sq_level + 4'd1 - {3'b0, sq_remove};
       end else begin
diff --git a/rtl/ec_regs.sv b/rtl/ec_regs.sv
index 4979a17..13e7ad9 100644
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -27,6 +27,7 @@ module ec_regs (
   input  logic [2:0][15:0] cnt_slices,
   input  logic [2:0]       sq_valid,
   input  logic [2:0][23:0] sq_bytes,
+  input  logic [2:0][6:0]  sq_number,
   input  logic [2:0]       sq_overflow,
   output logic [2:0]       sq_pop,
   output logic             table_req,
@@ -86,6 +87,7 @@ module ec_regs (
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
     .table_req(table_req),
diff --git a/rtl/ec_regs_core.sv b/rtl/ec_regs_core.sv
index 4933276..dd68825 100644
--- a/rtl/ec_regs_core.sv
+++ b/rtl/ec_regs_core.sv
@@ -24,6 +24,7 @@ module ec_regs_core (
   input  logic [2:0][15:0] cnt_slices,
   input  logic [2:0]       sq_valid,
   input  logic [2:0][23:0] sq_bytes,
+  input  logic [2:0][6:0]  sq_number,
   input  logic [2:0]       sq_overflow,
   output logic [2:0]       sq_pop,
 
@@ -110,7 +111,8 @@ module ec_regs_core (
       2'd0: counter_value = cnt_bins[access_lane];
       2'd1: counter_value = cnt_bytes[access_lane];
       2'd2: counter_value = {sq_overflow[access_lane], 15'd0, cnt_slices[access_lane]};
-      default: counter_value = {sq_valid[access_lane], 7'd0, sq_bytes[access_lane]};
+      // an empty queue reads as zero, because its head slot keeps an old entry
+      default: counter_value = sq_valid[access_lane] ? {1'b1, sq_number[access_lane], sq_bytes[access_lane]} : 32'd0;
     endcase
   end
 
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
index 0b5054c..8b24006 100644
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
@@ -92,6 +94,7 @@ module incana_ec #(
   logic [2:0][15:0]  cnt_slices;
   logic [2:0]        sq_valid;
   logic [2:0][23:0]  sq_bytes;
+  logic [2:0][6:0]   sq_number;
   logic [2:0]        sq_overflow;
   logic [2:0]        sq_pop;
 
@@ -131,6 +134,7 @@ module incana_ec #(
     .cnt_slices(cnt_slices[0]),
     .sq_valid(sq_valid[0]),
     .sq_bytes(sq_bytes[0]),
+    .sq_number(sq_number[0]),
     .sq_overflow(sq_overflow[0]),
     .sq_pop(sq_pop[0]),
     .idle(lane_idle[0])
@@ -149,6 +153,7 @@ module incana_ec #(
   logic [15:0] sw1_cnt_slices;
   logic        sw1_sq_valid;
   logic [23:0] sw1_sq_bytes;
+  logic [6:0]  sw1_sq_number;
   logic        sw1_sq_overflow;
   logic        sw1_idle;
   logic        sw2_syn_ready;
@@ -163,6 +168,7 @@ module incana_ec #(
   logic [15:0] sw2_cnt_slices;
   logic        sw2_sq_valid;
   logic [23:0] sw2_sq_bytes;
+  logic [6:0]  sw2_sq_number;
   logic        sw2_sq_overflow;
   logic        sw2_idle;
   logic [EN_CHAINS-1:0] sw_scan_out;
@@ -195,6 +201,7 @@ module incana_ec #(
     .cnt1_slices(sw1_cnt_slices),
     .sq1_valid(sw1_sq_valid),
     .sq1_bytes(sw1_sq_bytes),
+    .sq1_number(sw1_sq_number),
     .sq1_overflow(sw1_sq_overflow),
     .sq1_pop(sq_pop[1]),
     .idle1(sw1_idle),
@@ -217,18 +224,23 @@ module incana_ec #(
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
@@ -264,7 +276,7 @@ module incana_ec #(
   };
 
   ec_iso #(
-    .LOW_WIDTH(2*LANE_CLAMPS+EN_CHAINS),
+    .LOW_WIDTH(LOW_CLAMPS),
     .HIGH_WIDTH(2)
   ) u_iso (
     .iso(iso),
@@ -276,6 +288,8 @@ module incana_ec #(
   );
 
   assign {
+    sq_number[2],
+    sq_number[1],
     scan_out[7:AO_CHAINS],
     syn2_ready,
     bs2_data,
@@ -372,6 +386,7 @@ module incana_ec #(
     .cnt_slices(cnt_slices),
     .sq_valid(sq_valid),
     .sq_bytes(sq_bytes),
+    .sq_number(sq_number),
     .sq_overflow(sq_overflow),
     .sq_pop(sq_pop),
     .table_req(table_req),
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
