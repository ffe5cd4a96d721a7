AHB-Lite slave: HREADYOUT high and HRESP OKAY from the assertion of hresetn

The slave's response registers stay its state, and its synchronized reset
reaches the two outputs past them, so they hold from the asynchronous
assertion on rather than from the next hclk edge. The registers keep their
names, which the metal-only respin takes from A0's netlist.

--- a/rtl/dorsten_cbu.sv
+++ b/rtl/dorsten_cbu.sv
@@ -254,6 +254,8 @@
   // core and AHB resets
   logic core_rst_n;
   logic ahb_rst_n;
+  logic slave_hreadyout;
+  logic slave_hresp;
   logic rst;
   logic core_ready;
 
@@ -690,9 +692,9 @@
     .ahb_hsize(ahb_hsize),
     .ahb_hwdata(ahb_hwdata),
     .ahb_hready(ahb_hready),
-    .ahb_hreadyout(ahb_hreadyout),
+    .ahb_hreadyout(slave_hreadyout),
     .ahb_hrdata(ahb_hrdata),
-    .ahb_hresp(ahb_hresp),
+    .ahb_hresp(slave_hresp),
     .ahb_irq(ahb_irq),
     .hs_req(hs_req),
     .hs_write(hs_write),
@@ -705,4 +707,9 @@
     .hs_ahb_alive(hs_ahb_alive)
   );
 
+  // AHB-Lite wants HREADYOUT high and an OKAY response for all of reset, which asserts
+  // between edges, so the slave's reset reaches both outputs past its response registers.
+  assign ahb_hreadyout = slave_hreadyout | ~ahb_rst_n;
+  assign ahb_hresp = slave_hresp & ahb_rst_n;
+
 endmodule
