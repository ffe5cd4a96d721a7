Late change 1: a sweep write in a lookup's commit cycle makes it a miss

The check lane compares the sweep's write of the commit cycle (S4) one cycle
ahead, in S3, from the sweep's next write state and the next sweep slot, and
registers it into the hazard bit with the writes of S2 and S3. The hit of the
commit cycle gains no gate.

--- a/rtl/cbu_ingress.sv
+++ b/rtl/cbu_ingress.sv
@@ -27,7 +27,8 @@ module cbu_ingress
   input  logic [NUM_SOURCES-1:0] egress_release,
   output logic [NUM_SOURCES-1:0] s1_sel [NUM_BANKS],
   output logic [NUM_BANKS-1:0] s1_replay_sel,
-  output logic [NUM_BANKS-1:0] s1_sweep_slot
+  output logic [NUM_BANKS-1:0] s1_sweep_slot,
+  output logic [NUM_BANKS-1:0] s0_sweep_slot
 );
 
   logic [NUM_SOURCES-1:0] samp_valid;
@@ -112,6 +113,8 @@ module cbu_ingress
     .pick_sweep(pick_sweep)
   );
 
+  assign s0_sweep_slot = pick_sweep;
+
   // carry the selects to S1
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/cbu_lane.sv
+++ b/rtl/cbu_lane.sv
@@ -17,6 +17,9 @@ module cbu_lane
   input  logic [127:0] rd_data,
   input  logic swp_wr_valid,
   input  logic [7:0] swp_wr_idx,
+  input  logic swp_next_slot,
+  input  logic swp_next_wr_pending,
+  input  logic [7:0] swp_next_wr_idx,
   output logic [2:0] dq_src,
   output logic [5:0] dq_id,
   input  logic dq_dep,
@@ -92,6 +95,7 @@ module cbu_lane
   logic [34:0] s3_tag;
   logic [127:0] s3_data;
   logic s3_swept;
+  logic s3_swept_next;
   logic s3_match;
   logic s3_base_increment;
   logic s3_base_decrement;
@@ -119,6 +123,10 @@ module cbu_lane
 
   assign s3_swept = swp_wr_valid & (swp_wr_idx == s3_req.handle[12:5]);
 
+  // The sweep write of the commit cycle is compared one cycle ahead, from the sweep's
+  // next state, so that the commit cycle's hit gains no gate.
+  assign s3_swept_next = ~rst & swp_next_slot & swp_next_wr_pending & (swp_next_wr_idx == s3_req.handle[12:5]);
+
   // compare tag and data
   assign s3_match = s3_tag_valid & (s3_tag == s3_req.handle[47:13]) & (s3_data == s3_req.cap);
 
@@ -176,7 +184,7 @@ module cbu_lane
     s4_req <= s3_req;
     s4_meta <= s3_meta;
     s4_epoch <= s3_epoch;
-    s4_hazard <= s3_hazard | s3_swept;
+    s4_hazard <= s3_hazard | s3_swept | s3_swept_next;
     s4_match <= s3_match;
     s4_dep <= dq_dep;
     s4_base_increment <= s3_base_increment;
@@ -186,7 +194,6 @@ module cbu_lane
     s4_exp_ok <= s3_exp_ok;
   end
 
-  // A sweep write in the commit cycle itself is not compared, so such a lookup still hits.
   assign s4_hit = s4_match & ~s4_hazard & (s4_epoch == epoch);
   assign s4_current = s4_meta.result_epoch == epoch;
 
--- a/rtl/cbu_sweep.sv
+++ b/rtl/cbu_sweep.sv
@@ -14,6 +14,8 @@ module cbu_sweep
   output logic [NUM_BANKS-1:0] swp_op_valid,
   output logic [NUM_BANKS-1:0] swp_op_write,
   output logic [7:0] swp_op_idx [NUM_BANKS],
+  output logic [NUM_BANKS-1:0] swp_next_wr_pending,
+  output logic [7:0] swp_next_wr_idx [NUM_BANKS],
   input  logic [63:0] bank_rd_tag [NUM_BANKS],
   input  logic [127:0] bank_rd_data [NUM_BANKS],
   output logic tflush_req,
@@ -117,6 +119,22 @@ module cbu_sweep
       end
     end
 
+    // write state of the next cycle, by the same priority as the registers above
+    always_comb begin
+      swp_next_wr_pending[b] = write_pending[b];
+      swp_next_wr_idx[b] = next_idx[b][7:0];
+      if (rst || accept) begin
+        swp_next_wr_pending[b] = 1'b0;
+      end else if (revoke && decoded_bank == 1'(b)) begin
+        swp_next_wr_pending[b] = 1'b1;
+        swp_next_wr_idx[b] = check_idx[b];
+      end else if (revoke && !write_pending[b]) begin
+        swp_next_wr_idx[b] = check_idx[b];
+      end else if (execute[b]) begin
+        swp_next_wr_pending[b] = 1'b0;
+      end
+    end
+
     // track the index at the compare
     always_ff @(posedge clk) begin
       if (rst || accept) begin
--- a/rtl/dorsten_cbu.sv
+++ b/rtl/dorsten_cbu.sv
@@ -356,6 +356,7 @@ module dorsten_cbu
   logic [NUM_SOURCES-1:0] s1_sel [NUM_BANKS];
   logic [NUM_BANKS-1:0] s1_replay_sel;
   logic [NUM_BANKS-1:0] s1_sweep_slot;
+  logic [NUM_BANKS-1:0] s0_sweep_slot;
   req_t rp_req;
   meta_t rp_meta;
   logic [NUM_BANKS-1:0] s1_valid;
@@ -386,6 +387,8 @@ module dorsten_cbu
   logic [7:0] swp_op_idx [NUM_BANKS];
   logic [NUM_BANKS-1:0] swp_wr_valid;
   logic [7:0] swp_wr_idx [NUM_BANKS];
+  logic [NUM_BANKS-1:0] swp_next_wr_pending;
+  logic [7:0] swp_next_wr_idx [NUM_BANKS];
   logic cc_walk_done;
   logic tc_walk_done;
 
@@ -457,7 +460,8 @@ module dorsten_cbu
     .egress_release(egress_release),
     .s1_sel(s1_sel),
     .s1_replay_sel(s1_replay_sel),
-    .s1_sweep_slot(s1_sweep_slot)
+    .s1_sweep_slot(s1_sweep_slot),
+    .s0_sweep_slot(s0_sweep_slot)
   );
 
   cbu_steer u_steer (
@@ -506,6 +510,9 @@ module dorsten_cbu
       .rd_data(bank_rd_data[b]),
       .swp_wr_valid(swp_wr_valid[b]),
       .swp_wr_idx(swp_wr_idx[b]),
+      .swp_next_slot(s0_sweep_slot[b]),
+      .swp_next_wr_pending(swp_next_wr_pending[b]),
+      .swp_next_wr_idx(swp_next_wr_idx[b]),
       .dq_src(dq_src[b]),
       .dq_id(dq_id[b]),
       .dq_dep(dq_dep[b]),
@@ -580,6 +587,8 @@ module dorsten_cbu
     .swp_op_valid(swp_op_valid),
     .swp_op_write(swp_op_write),
     .swp_op_idx(swp_op_idx),
+    .swp_next_wr_pending(swp_next_wr_pending),
+    .swp_next_wr_idx(swp_next_wr_idx),
     .bank_rd_tag(bank_rd_tag),
     .bank_rd_data(bank_rd_data),
     .tflush_req(tflush_req),
