Late change 2: sticky error log overflow flag, STATUS bit 5

The error log sets the flag when it drops a denial: while it holds an entry,
the cycle of its release included, and for lane 1 when both lanes deny in one
cycle. A write of 1 to STATUS bit 5 clears it, and a drop in the same cycle
wins.

--- a/rtl/cbu_errlog.sv
+++ b/rtl/cbu_errlog.sv
@@ -10,20 +10,26 @@
   input  memreq_t e_req [NUM_BANKS],
   input  denial_t e_denial [NUM_BANKS],
   input  logic release_log,
+  input  logic clear_overflow,
   output logic log_valid,
-  output denial_t log_info
+  output denial_t log_info,
+  output logic log_overflow
 );
 
   // denials of this cycle
   logic [NUM_BANKS-1:0] deny;
   logic denied;
   logic capture;
+  logic lost;
 
   assign deny[0] = e_valid[0] & e_req[0].verdict[3];
   assign deny[1] = e_valid[1] & e_req[1].verdict[3];
   assign denied = deny[0] | deny[1];
   assign capture = denied & ~log_valid;
 
+  // A full log drops every denial, also in the cycle of its release, and an empty one drops lane 1's when both lanes deny.
+  assign lost = (denied & log_valid) | (deny[0] & deny[1]);
+
   // hold the first denial
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -35,6 +41,17 @@
     end
   end
 
+  // sticky overflow, a loss wins over a clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      log_overflow <= 1'b0;
+    end else if (lost) begin
+      log_overflow <= 1'b1;
+    end else if (clear_overflow) begin
+      log_overflow <= 1'b0;
+    end
+  end
+
   // captured fields
   logic info_clk;
 
--- a/rtl/cbu_regs.sv
+++ b/rtl/cbu_regs.sv
@@ -32,7 +32,9 @@
   output logic [47:4] tag_base,
   input  logic err_valid,
   input  denial_t err_info,
-  output logic err_release
+  output logic err_release,
+  input  logic err_overflow,
+  output logic err_overflow_clear
 );
 
   // register offsets, word addresses
@@ -185,6 +187,9 @@
     end
   end
 
+  // clear the error log's overflow flag
+  assign err_overflow_clear = write_status & command_wdata[5];
+
   // count sweep starts
   logic epoch_clk;
   logic [15:0] sweep_epoch;
@@ -339,7 +344,7 @@
         read_data[1:0] = {irq_error_enable, irq_sweep_enable};
       end
       OFFSET_STATUS: begin
-        read_data[4:0] = {err_valid, status_sweep_ignored, status_sweep_done, sweep_busy, core_ready};
+        read_data[5:0] = {err_overflow, err_valid, status_sweep_ignored, status_sweep_done, sweep_busy, core_ready};
       end
       OFFSET_SWEEP_EPOCH: begin
         read_data[15:0] = sweep_epoch;
--- a/rtl/dorsten_cbu.sv
+++ b/rtl/dorsten_cbu.sv
@@ -409,6 +409,8 @@
   logic err_valid;
   denial_t err_info;
   logic err_release;
+  logic err_overflow;
+  logic err_overflow_clear;
 
   // register handshake between hclk and clk_core
   logic hs_req;
@@ -648,8 +650,10 @@
     .e_req(e_req),
     .e_denial(e_denial),
     .release_log(err_release),
+    .clear_overflow(err_overflow_clear),
     .log_valid(err_valid),
-    .log_info(err_info)
+    .log_info(err_info),
+    .log_overflow(err_overflow)
   );
 
   cbu_regs u_regs (
@@ -676,7 +680,9 @@
     .tag_base(tag_base),
     .err_valid(err_valid),
     .err_info(err_info),
-    .err_release(err_release)
+    .err_release(err_release),
+    .err_overflow(err_overflow),
+    .err_overflow_clear(err_overflow_clear)
   );
 
   cbu_ahb u_ahb (
