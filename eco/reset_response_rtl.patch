AHB-Lite slave: HREADYOUT high and HRESP OKAY from the assertion of hresetn

The response registers stay the slave's state, and the synchronized reset
reaches the two outputs past them, so they hold from the asynchronous
assertion on rather than from the next hclk edge.

--- a/rtl/cbu_ahb.sv
+++ b/rtl/cbu_ahb.sv
@@ -68,6 +68,8 @@
   assign id_access = ahb_haddr[11:2] == 10'd0;
 
   // The registered response is the state: {hreadyout, hresp} is 10 idle, 00 waiting for the core, 01 and 11 the two error cycles.
+  logic resp_ready;
+  logic resp_error;
   logic waiting;
   logic done;
   logic drop;
@@ -75,26 +77,31 @@
   logic start_core;
   logic load_id;
 
-  assign waiting = ~ahb_hreadyout & ~ahb_hresp;
+  assign waiting = ~resp_ready & ~resp_error;
   assign done = waiting & hs_req & ack_seen;
   assign drop = waiting & ~done & ~core_ready;
-  assign start_core = ahb_hreadyout & accept & ~bad_access & ~id_access & core_ready;
-  assign load_id = ahb_hreadyout & accept & ~bad_access & id_access;
+  assign start_core = resp_ready & accept & ~bad_access & ~id_access & core_ready;
+  assign load_id = resp_ready & accept & ~bad_access & id_access;
 
   // response
   always_ff @(posedge hclk) begin
     if (hrst) begin
-      ahb_hreadyout <= 1'b1;
-      ahb_hresp <= 1'b0;
-    end else if (!ahb_hreadyout) begin
-      ahb_hreadyout <= ahb_hresp | done;
-      ahb_hresp <= ahb_hresp | drop;
+      resp_ready <= 1'b1;
+      resp_error <= 1'b0;
+    end else if (!resp_ready) begin
+      resp_ready <= resp_error | done;
+      resp_error <= resp_error | drop;
     end else begin
-      ahb_hreadyout <= ~accept | (~bad_access & id_access);
-      ahb_hresp <= accept & (bad_access | (~id_access & ~core_ready));
+      resp_ready <= ~accept | (~bad_access & id_access);
+      resp_error <= accept & (bad_access | (~id_access & ~core_ready));
     end
   end
 
+  // AHB-Lite wants HREADYOUT high and an OKAY response for all of reset, which asserts
+  // between edges, so the reset reaches the outputs past the response registers.
+  assign ahb_hreadyout = resp_ready | hrst;
+  assign ahb_hresp = resp_error & ~hrst;
+
   // read data
   logic read_clk;
 
@@ -106,7 +113,7 @@
   );
 
   always_ff @(posedge read_clk) begin
-    if (ahb_hreadyout) begin
+    if (resp_ready) begin
       ahb_hrdata <= ID_VALUE;
     end else begin
       ahb_hrdata <= hs_rdata;
