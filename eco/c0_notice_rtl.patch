C0: tag change notice registered at the port, shorter miss queue picks

The miss queue registers the tag change notice behind the port. The notice
writes the tag-bit macros a cycle after the handshake, ahead of every install
and lookup of that cycle, and no validation completes in that cycle. The
validator compares the notice with its line into a register, and in the next
cycle a match restarts the validation and holds back its install. The sum of
the tag table base and the handle is registered ahead of the fill in two
steps, the blocked flags of the replay pick are registered, and the replay
offer is taken from the eligible mask.

--- a/rtl/cbu_missq.sv
+++ b/rtl/cbu_missq.sv
@@ -318,6 +318,7 @@
 
   // offer the oldest READY entry with no older entry of its key
   logic [DEPTH-1:0] ready_mask;
+  logic [DEPTH-1:0] blocked_next;
   logic [DEPTH-1:0] blocked;
   logic [DEPTH-1:0] eligible;
   logic [DEPTH-1:0] replay_entry;
@@ -329,15 +330,21 @@
     for (int e = 0; e < DEPTH; e++) begin
       ready_mask[e] = entry_valid[e] & (entry_state[e] == STATE_READY);
       replaying_mask[e] = entry_valid[e] & (entry_state[e] == STATE_REPLAYING);
-      blocked[e] = 1'b0;
+      blocked_next[e] = 1'b0;
       for (int j = 0; j < DEPTH; j++) begin
         if (j != e) begin
-          blocked[e] = blocked[e] | (entry_valid[j] & older[j][e] & same_key[e][j]);
+          blocked_next[e] = blocked_next[e] | (entry_valid[j] & older[j][e] & same_key[e][j]);
         end
       end
     end
   end
 
+  // Register the flags to shorten the replay pick. A new entry counts as blocked in its first cycle, because
+  // its flag is not computed yet, and a retired entry unblocks its successor a cycle later.
+  always_ff @(posedge clk) begin
+    blocked <= blocked_next | allocate_hot[0] | allocate_hot[1];
+  end
+
   assign eligible = ready_mask & ~blocked;
   assign replay_best = pick_oldest(eligible, older);
 
@@ -353,7 +360,8 @@
     end
   end
 
-  // A granted entry is still READY in the cycle of its grant, so no replay is offered in the next cycle.
+  // A granted entry is still READY in the cycle of its grant, so no replay is offered in the next cycle. The
+  // offer is taken from the eligible mask, because the pick finds an entry whenever one is eligible.
   always_ff @(posedge clk) begin
     if (rst) begin
       replay_entry <= '0;
@@ -362,7 +370,7 @@
       replay_src <= 3'd0;
     end else begin
       replay_entry <= replay_best;
-      replay_valid <= ~replay_grant & (|replay_best);
+      replay_valid <= ~replay_grant & (|eligible);
       {replay_bank, replay_src} <= best_offer;
     end
   end
@@ -525,8 +533,28 @@
 
   assign old_gen = |(entry_valid & (entry_gen ^ {DEPTH{gen}}));
 
+  // Register the notice at the port. It writes the macros a cycle after the handshake, ahead of installs and
+  // lookups, and the validator checks its line against it from then on, so a lookup or fill of that line in the
+  // handshake cycle is still repeated.
+  logic notice_valid;
+  logic [47:10] notice_line;
+
+  assign memtag_ready = core_ready;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      notice_valid <= 1'b0;
+    end else begin
+      notice_valid <= memtag_valid & core_ready;
+    end
+  end
+
+  // take the line every cycle, so that only a flop sits behind the port
+  always_ff @(posedge clk) begin
+    notice_line <= memtag_addr;
+  end
+
   // connect the validator, tag-bit cache and fill master
-  logic notice_fire;
   logic [7:0] line_index;
   logic [29:0] line_tag;
   logic [5:0] line_bit;
@@ -564,8 +592,8 @@
     .complete(complete),
     .complete_result(complete_result),
     .complete_epoch(complete_epoch),
-    .notice_fire(notice_fire),
-    .notice_line(memtag_addr),
+    .notice_fire(notice_valid),
+    .notice_line(notice_line),
     .line_index(line_index),
     .line_tag(line_tag),
     .line_bit(line_bit),
@@ -591,10 +619,8 @@
     .clk(clk),
     .rst(rst),
     .core_ready(core_ready),
-    .memtag_valid(memtag_valid),
-    .memtag_ready(memtag_ready),
-    .memtag_index(memtag_addr[17:10]),
-    .notice_fire(notice_fire),
+    .notice_valid(notice_valid),
+    .notice_index(notice_line[17:10]),
     .tflush_req(tflush_req),
     .tflush_idx(tflush_idx),
     .tflush_ack(tflush_ack),
@@ -645,6 +671,7 @@
       assert (room_base >= {3'b000, mq_reserve});
       assert ((((allocate_hot[0] | allocate_hot[1]) & entry_valid) | (allocate_hot[0] & allocate_hot[1])) == '0);
       assert (!replay_grant || replay_valid);
+      assert ((|replay_best) == (|eligible));
       assert (((retire_hot | bounce_hot) & ~replaying_mask) == '0);
     end
   end
--- a/rtl/cbu_tagcache.sv
+++ b/rtl/cbu_tagcache.sv
@@ -5,11 +5,9 @@
   input  logic rst,
   input  logic core_ready,
 
-  // tag change notice
-  input  logic memtag_valid,
-  output logic memtag_ready,
-  input  logic [7:0] memtag_index,
-  output logic notice_fire,
+  // tag change notice, registered at the port
+  input  logic notice_valid,
+  input  logic [7:0] notice_index,
 
   // sweep flush
   input  logic tflush_req,
@@ -58,12 +56,10 @@
   // together, because it claims the next entry only after the install.
   logic flush_fire;
 
-  assign memtag_ready = core_ready;
-  assign notice_fire = memtag_valid & core_ready;
-  assign flush_fire = tflush_req & ~walking & ~notice_fire;
+  assign flush_fire = tflush_req & ~walking & ~notice_valid;
   assign tflush_ack = flush_fire;
-  assign install_done = install_valid & ~walking & ~notice_fire & ~tflush_req;
-  assign lookup_fire = lookup_valid & ~walking & ~notice_fire & ~tflush_req;
+  assign install_done = install_valid & ~walking & ~notice_valid & ~tflush_req;
+  assign lookup_fire = lookup_valid & ~walking & ~notice_valid & ~tflush_req;
 
   // select the macro address
   logic [7:0] address;
@@ -71,8 +67,8 @@
   always_comb begin
     if (walking) begin
       address = walk_index;
-    end else if (notice_fire) begin
-      address = memtag_index;
+    end else if (notice_valid) begin
+      address = notice_index;
     end else if (tflush_req) begin
       address = tflush_idx;
     end else begin
@@ -95,7 +91,7 @@
   logic zero_write;
   logic [31:0] tag_write;
 
-  assign zero_write = walking | notice_fire | flush_fire;
+  assign zero_write = walking | notice_valid | flush_fire;
   assign tag_write = {~zero_write, 1'b0, line_tag};
 
   logic [31:0] tag_read [WAYS];
@@ -157,6 +153,7 @@
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!core_ready || walk_done);
+      assert (!(notice_valid & walking));
       assert (!(install_valid & lookup_valid));
     end
   end
--- a/rtl/cbu_validator.sv
+++ b/rtl/cbu_validator.sv
@@ -73,10 +73,24 @@
   assign line_index = handle[17:10];
   assign line_tag = handle[47:18];
   assign line_bit = handle[9:4];
-  assign fill_line_addr = tag_base + {7'd0, handle[47:11]};
   assign fill_cap_addr = handle;
   assign fill_half = handle[10];
 
+  // Add the table base ahead of the fill in two steps of a cycle, the halves and then the carry, because the
+  // sum is too slow for one. A new handle is held for three cycles or more before its first fill, and a base
+  // written by software applies two cycles later.
+  logic [22:0] base_low_sum;
+  logic [21:0] base_high_sum;
+
+  always_ff @(posedge clk) begin
+    base_low_sum <= {1'b0, tag_base[25:4]} + {1'b0, handle[32:11]};
+    base_high_sum <= tag_base[47:26] + {7'd0, handle[47:33]};
+  end
+
+  always_ff @(posedge clk) begin
+    fill_line_addr <= {base_high_sum + {21'd0, base_low_sum[22]}, base_low_sum[21:0]};
+  end
+
   // restart on a new epoch or a notice for the line
   logic epoch_changed;
   logic notice_hit;
@@ -84,10 +98,20 @@
   logic restart;
 
   assign epoch_changed = epoch != check_epoch;
-  assign notice_hit = notice_fire & (notice_line == handle[47:10]);
   assign active = (step == PROBE) | (step == RESOLVE);
   assign restart = active & (epoch_changed | notice_hit);
 
+  // Compare the notice with the line a cycle late, because the compare is too slow for the steps it restarts.
+  // No validation completes in the notice's own cycle, and in the next the match restarts the validation of its
+  // line and holds back its install.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      notice_hit <= 1'b0;
+    end else begin
+      notice_hit <= notice_fire & (notice_line == handle[47:10]);
+    end
+  end
+
   // match the returning reads
   logic line_bit_value;
   logic line_arrived;
@@ -102,7 +126,7 @@
   // decide once the tag bit, and for a set bit the copy, are known
   logic finish;
 
-  assign finish = (step == RESOLVE) & ~restart & bit_known & (~bit_value | cap_known);
+  assign finish = (step == RESOLVE) & ~restart & ~notice_fire & bit_known & (~bit_value | cap_known);
 
   assign claim = (step == IDLE) & need_any & ~install_pending;
   assign port_req = ((step == COPY) | compare_need) & ~port_go;
@@ -225,7 +249,7 @@
     end
   end
 
-  assign install_valid = install_pending & ~epoch_changed;
+  assign install_valid = install_pending & ~epoch_changed & ~notice_hit;
 
   // check that the data stays put
   always_ff @(posedge clk) begin
