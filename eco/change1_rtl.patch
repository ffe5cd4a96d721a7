Late change 1: a sweep write in a lookup's commit cycle makes it a miss

The check lane compares the sweep's write index with the lookup's index in
the commit cycle (S4), as the hazard bit already does in S2 and S3.

--- a/rtl/cbu_lane.sv
+++ b/rtl/cbu_lane.sv
@@ -152,6 +152,7 @@
   logic s4_top_increment;
   logic s4_top_decrement;
   logic s4_exp_ok;
+  logic s4_swept;
   logic s4_hit;
   logic s4_current;
   logic [63:0] s4_base;
@@ -186,8 +187,9 @@
     s4_exp_ok <= s3_exp_ok;
   end
 
-  // A sweep write in the commit cycle itself is not compared, so such a lookup still hits.
-  assign s4_hit = s4_match & ~s4_hazard & (s4_epoch == epoch);
+  // The commit cycle's own sweep write also makes the lookup a miss.
+  assign s4_swept = swp_wr_valid & (swp_wr_idx == s4_req.handle[12:5]);
+  assign s4_hit = s4_match & ~s4_hazard & ~s4_swept & (s4_epoch == epoch);
   assign s4_current = s4_meta.result_epoch == epoch;
 
   always_comb begin
