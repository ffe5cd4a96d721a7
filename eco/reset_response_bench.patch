AHB-Lite slave: the bench checks HREADYOUT high just after hresetn is asserted

--- a/tb/dorsten_cbu_tb.sv
+++ b/tb/dorsten_cbu_tb.sv
@@ -3359,7 +3359,7 @@
 
   // Set when the AHB-Lite slave holds HREADYOUT high from the asynchronous assertion of hresetn.
   // A0 leaves it low until the next hclk edge.
-  localparam bit HREADYOUT_HIGH_IN_RESET = 1'b0;
+  localparam bit HREADYOUT_HIGH_IN_RESET = 1'b1;
 
   task automatic test_resets();
     object_t objects [$];
