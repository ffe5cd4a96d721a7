C0 timing: the lane's bounds decode and burst range a stage earlier

The decode corrections are found in the read stage (S2) and the burst byte
range in the compare stage (S3), so the commit stage (S4) holds only the
corrected base and top. The saturation of base and top moves into the check
stage (S5), beside the bounds compare, and both compares become trees of bit
pairs (less_than in the package). No stage is added, and every output of
the lane keeps its cycle.

--- a/rtl/cbu_lane.sv
+++ b/rtl/cbu_lane.sv
@@ -68,6 +68,11 @@
   meta_t s2_meta;
   logic s2_epoch;
   logic s2_swept;
+  logic s2_base_increment;
+  logic s2_base_decrement;
+  logic s2_top_increment;
+  logic s2_top_decrement;
+  logic s2_exp_ok;
 
   cbu_clock_gate u_s2_gate (
     .clk(clk),
@@ -85,6 +90,19 @@
 
   assign s2_swept = swp_wr_valid & (swp_wr_idx == s2_req.handle[12:5]);
 
+  // start the bounds decode
+  cbu_decode_prepare u_prepare (
+    .address(s2_req.cap[63:0]),
+    .exponent(s2_req.cap[97:92]),
+    .base_bits(s2_req.cap[77:75]),
+    .top_bits(s2_req.cap[91:89]),
+    .base_increment(s2_base_increment),
+    .base_decrement(s2_base_decrement),
+    .top_increment(s2_top_increment),
+    .top_decrement(s2_top_decrement),
+    .exp_ok(s2_exp_ok)
+  );
+
   // S3 compare
   logic s3_clk;
   req_t s3_req;
@@ -102,6 +120,9 @@
   logic s3_top_increment;
   logic s3_top_decrement;
   logic s3_exp_ok;
+  logic [47:0] s3_lo;
+  logic [48:0] s3_hi;
+  logic s3_legal;
 
   cbu_clock_gate u_s3_gate (
     .clk(clk),
@@ -134,17 +155,24 @@
   assign dq_src = s3_meta.src;
   assign dq_id = s3_req.id;
 
-  // start the bounds decode
-  cbu_decode_prepare u_prepare (
-    .address(s3_req.cap[63:0]),
-    .exponent(s3_req.cap[97:92]),
-    .base_bits(s3_req.cap[77:75]),
-    .top_bits(s3_req.cap[91:89]),
-    .base_increment(s3_base_increment),
-    .base_decrement(s3_base_decrement),
-    .top_increment(s3_top_increment),
-    .top_decrement(s3_top_decrement),
-    .exp_ok(s3_exp_ok)
+  // carry the first decode terms
+  always_ff @(posedge s3_clk) begin
+    s3_base_increment <= s2_base_increment;
+    s3_base_decrement <= s2_base_decrement;
+    s3_top_increment <= s2_top_increment;
+    s3_top_decrement <= s2_top_decrement;
+    s3_exp_ok <= s2_exp_ok;
+  end
+
+  // find the burst byte range
+  cbu_burst_range u_range (
+    .addr(s3_req.addr),
+    .len(s3_req.len),
+    .size(s3_req.size),
+    .burst(s3_req.burst),
+    .lo(s3_lo),
+    .hi(s3_hi),
+    .legal(s3_legal)
   );
 
   // S4 commit
@@ -164,8 +192,6 @@
   logic s4_current;
   logic [63:0] s4_base;
   logic [64:0] s4_top;
-  logic [48:0] s4_base_limited;
-  logic [48:0] s4_top_limited;
   logic [47:0] s4_lo;
   logic [48:0] s4_hi;
   logic s4_legal;
@@ -237,20 +263,12 @@
     .top(s4_top)
   );
 
-  // The base saturates at 2^48 and the top at 2^49 - 1, which keeps every bounds compare exact.
-  assign s4_base_limited = (s4_base[63:48] != 16'd0) ? ADDRESS_LIMIT : 49'(s4_base[47:0]);
-  assign s4_top_limited = (s4_top[64:49] != 16'd0) ? '1 : s4_top[48:0];
-
-  // find the burst byte range
-  cbu_burst_range u_range (
-    .addr(s4_req.addr),
-    .len(s4_req.len),
-    .size(s4_req.size),
-    .burst(s4_req.burst),
-    .lo(s4_lo),
-    .hi(s4_hi),
-    .legal(s4_legal)
-  );
+  // carry the burst byte range
+  always_ff @(posedge s4_clk) begin
+    s4_lo <= s3_lo;
+    s4_hi <= s3_hi;
+    s4_legal <= s3_legal;
+  end
 
   // rank every reason but the bounds
   assign s4_perm_ok = s4_meta.src[0] ? s4_req.cap[100] : s4_req.cap[99];
@@ -277,12 +295,15 @@
   logic [47:0] s5_handle;
   logic [2:0] s5_src;
   logic s5_gen;
-  logic [48:0] s5_base;
-  logic [48:0] s5_top;
+  logic [63:0] s5_base;
+  logic [64:0] s5_top;
   logic [47:0] s5_lo;
   logic [48:0] s5_hi;
+  logic s5_base_over;
+  logic s5_top_over;
   logic s5_within;
   memreq_t s5_outgoing;
+  logic [48:0] s5_base_limited;
   logic [48:0] s5_top_clipped;
 
   cbu_clock_gate u_s5_gate (
@@ -307,14 +328,20 @@
     s5_handle <= s4_req.handle;
     s5_src <= s4_meta.src;
     s5_gen <= s4_meta.gen;
-    s5_base <= s4_base_limited;
-    s5_top <= s4_top_limited;
+    s5_base <= s4_base;
+    s5_top <= s4_top;
     s5_lo <= s4_lo;
     s5_hi <= s4_hi;
   end
 
+  // The base saturates at 2^48 and the top at 2^49 - 1, so a base above the address
+  // space fails every burst and a top above it passes every burst end.
+  assign s5_base_over = s5_base[63:48] != 16'd0;
+  assign s5_top_over = s5_top[64:49] != 16'd0;
+
   // compare the burst with the bounds
-  assign s5_within = (s5_base <= 49'(s5_lo)) & (s5_hi <= s5_top);
+  assign s5_within = ~s5_base_over & ~less_than({1'b0, s5_lo}, {1'b0, s5_base[47:0]})
+                     & (s5_top_over | ~less_than(s5_top[48:0], s5_hi));
 
   always_comb begin
     s5_outgoing = s5_request;
@@ -324,7 +351,8 @@
   end
 
   // clip the bounds for the tracker
-  assign s5_top_clipped = s5_top[48] ? ADDRESS_LIMIT : s5_top;
+  assign s5_base_limited = s5_base_over ? ADDRESS_LIMIT : 49'(s5_base[47:0]);
+  assign s5_top_clipped = (s5_top_over | s5_top[48]) ? ADDRESS_LIMIT : 49'(s5_top[47:0]);
 
   // S6 egress
   logic s6_clk;
@@ -347,7 +375,7 @@
     s6_handle <= s5_handle;
     s6_src <= s5_src;
     s6_gen <= s5_gen;
-    s6_base <= s5_base;
+    s6_base <= s5_base_limited;
     s6_top <= s5_top_clipped;
   end
 
--- a/rtl/cbu_pkg.sv
+++ b/rtl/cbu_pkg.sv
@@ -93,4 +93,20 @@
     logic [47:0] handle;
   } denial_t;
 
+  // Unsigned compare as a tree of bit pairs, because a ripple compare of 49 bits does
+  // not fit in the cycle
+  function automatic logic less_than(input logic [48:0] left, input logic [48:0] right);
+    logic [48:0] less;
+    logic [48:0] equal;
+    less = ~left & right;
+    equal = ~(left ^ right);
+    for (int span = 1; span < 49; span = span * 2) begin
+      for (int i = 0; i + span < 49; i = i + 2 * span) begin
+        less[i] = less[i + span] | (equal[i + span] & less[i]);
+        equal[i] = equal[i + span] & equal[i];
+      end
+    end
+    return less[0];
+  endfunction
+
 endpackage
