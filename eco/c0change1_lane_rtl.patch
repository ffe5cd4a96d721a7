C0 timing: the sweep's range compare as the last select of the lane's hazard

The sweep gives its next write in parts: a revoke of the bank with the index
under check, and a pending write that stays with its own index. Each lane
compares both indices with its lookup in S3 and takes the range compare last,
so the compare no longer runs through the write state and the index compare.
A lookup that hits an entry that the sweep invalidates in its commit cycle is
still a miss.

--- a/rtl/cbu_lane.sv
+++ b/rtl/cbu_lane.sv
@@ -18,8 +18,11 @@
   input  logic swp_wr_valid,
   input  logic [7:0] swp_wr_idx,
   input  logic swp_next_slot,
-  input  logic swp_next_wr_pending,
-  input  logic [7:0] swp_next_wr_idx,
+  input  logic swp_range_hit,
+  input  logic swp_revoke_wr,
+  input  logic swp_held_wr,
+  input  logic [7:0] swp_check_idx,
+  input  logic [7:0] swp_held_idx,
   output logic [2:0] dq_src,
   output logic [5:0] dq_id,
   input  logic dq_dep,
@@ -113,6 +116,8 @@
   logic [34:0] s3_tag;
   logic [127:0] s3_data;
   logic s3_swept;
+  logic s3_held_next;
+  logic s3_revoke_next;
   logic s3_swept_next;
   logic s3_match;
   logic s3_base_increment;
@@ -145,8 +150,11 @@
   assign s3_swept = swp_wr_valid & (swp_wr_idx == s3_req.handle[12:5]);
 
   // The sweep write of the commit cycle is compared one cycle ahead, from the sweep's
-  // next state, so that the commit cycle's hit gains no gate.
-  assign s3_swept_next = ~rst & swp_next_slot & swp_next_wr_pending & (swp_next_wr_idx == s3_req.handle[12:5]);
+  // next state, so that the commit cycle's hit gains no gate. Both of its next writes are
+  // compared first, and the sweep's range compare picks one last, because it arrives late.
+  assign s3_held_next = swp_held_wr & (swp_held_idx == s3_req.handle[12:5]);
+  assign s3_revoke_next = swp_revoke_wr ? (swp_check_idx == s3_req.handle[12:5]) : s3_held_next;
+  assign s3_swept_next = ~rst & swp_next_slot & (swp_range_hit ? s3_revoke_next : s3_held_next);
 
   // compare tag and data
   assign s3_match = s3_tag_valid & (s3_tag == s3_req.handle[47:13]) & (s3_data == s3_req.cap);
--- a/rtl/cbu_sweep.sv
+++ b/rtl/cbu_sweep.sv
@@ -14,8 +14,11 @@
   output logic [NUM_BANKS-1:0] swp_op_valid,
   output logic [NUM_BANKS-1:0] swp_op_write,
   output logic [7:0] swp_op_idx [NUM_BANKS],
-  output logic [NUM_BANKS-1:0] swp_next_wr_pending,
-  output logic [7:0] swp_next_wr_idx [NUM_BANKS],
+  output logic swp_range_hit,
+  output logic [NUM_BANKS-1:0] swp_revoke_wr,
+  output logic [NUM_BANKS-1:0] swp_held_wr,
+  output logic [7:0] swp_check_idx [NUM_BANKS],
+  output logic [7:0] swp_held_idx [NUM_BANKS],
   input  logic [63:0] bank_rd_tag [NUM_BANKS],
   input  logic [127:0] bank_rd_data [NUM_BANKS],
   output logic tflush_req,
@@ -119,21 +122,13 @@
       end
     end
 
-    // write state of the next cycle, by the same priority as the registers above
-    always_comb begin
-      swp_next_wr_pending[b] = write_pending[b];
-      swp_next_wr_idx[b] = next_idx[b][7:0];
-      if (rst || accept) begin
-        swp_next_wr_pending[b] = 1'b0;
-      end else if (revoke && decoded_bank == 1'(b)) begin
-        swp_next_wr_pending[b] = 1'b1;
-        swp_next_wr_idx[b] = check_idx[b];
-      end else if (revoke && !write_pending[b]) begin
-        swp_next_wr_idx[b] = check_idx[b];
-      end else if (execute[b]) begin
-        swp_next_wr_pending[b] = 1'b0;
-      end
-    end
+    // The write state of the next cycle, by the same priority as the registers above, is
+    // given in parts without the range compare, which the lanes apply last. A revoke of
+    // this bank writes check_idx, and otherwise a pending write that does not execute stays.
+    assign swp_revoke_wr[b] = !rst && !accept && decoded_live && decoded_bank == 1'(b);
+    assign swp_held_wr[b] = !rst && !accept && write_pending[b] && !execute[b];
+    assign swp_check_idx[b] = check_idx[b];
+    assign swp_held_idx[b] = next_idx[b][7:0];
 
     // track the index at the compare
     always_ff @(posedge clk) begin
@@ -223,9 +218,9 @@
   end
 
   // compare with the range
-  assign revoke = decoded_live
-                  && {1'b0, base_q} < {16'd0, range_top}
-                  && {17'd0, range_base} < top_q;
+  assign swp_range_hit = {1'b0, base_q} < {16'd0, range_top}
+                         && {17'd0, range_base} < top_q;
+  assign revoke = decoded_live && swp_range_hit;
 
   // allow one capture a cycle
   a_one_read: assert property (@(posedge clk) disable iff (rst) !(&read_ok));
--- a/rtl/dorsten_cbu.sv
+++ b/rtl/dorsten_cbu.sv
@@ -387,8 +387,11 @@
   logic [7:0] swp_op_idx [NUM_BANKS];
   logic [NUM_BANKS-1:0] swp_wr_valid;
   logic [7:0] swp_wr_idx [NUM_BANKS];
-  logic [NUM_BANKS-1:0] swp_next_wr_pending;
-  logic [7:0] swp_next_wr_idx [NUM_BANKS];
+  logic swp_range_hit;
+  logic [NUM_BANKS-1:0] swp_revoke_wr;
+  logic [NUM_BANKS-1:0] swp_held_wr;
+  logic [7:0] swp_check_idx [NUM_BANKS];
+  logic [7:0] swp_held_idx [NUM_BANKS];
   logic cc_walk_done;
   logic tc_walk_done;
 
@@ -513,8 +516,11 @@
       .swp_wr_valid(swp_wr_valid[b]),
       .swp_wr_idx(swp_wr_idx[b]),
       .swp_next_slot(s0_sweep_slot[b]),
-      .swp_next_wr_pending(swp_next_wr_pending[b]),
-      .swp_next_wr_idx(swp_next_wr_idx[b]),
+      .swp_range_hit(swp_range_hit),
+      .swp_revoke_wr(swp_revoke_wr[b]),
+      .swp_held_wr(swp_held_wr[b]),
+      .swp_check_idx(swp_check_idx[b]),
+      .swp_held_idx(swp_held_idx[b]),
       .dq_src(dq_src[b]),
       .dq_id(dq_id[b]),
       .dq_dep(dq_dep[b]),
@@ -589,8 +595,11 @@
     .swp_op_valid(swp_op_valid),
     .swp_op_write(swp_op_write),
     .swp_op_idx(swp_op_idx),
-    .swp_next_wr_pending(swp_next_wr_pending),
-    .swp_next_wr_idx(swp_next_wr_idx),
+    .swp_range_hit(swp_range_hit),
+    .swp_revoke_wr(swp_revoke_wr),
+    .swp_held_wr(swp_held_wr),
+    .swp_check_idx(swp_check_idx),
+    .swp_held_idx(swp_held_idx),
     .bank_rd_tag(bank_rd_tag),
     .bank_rd_data(bank_rd_data),
     .tflush_req(tflush_req),
