C0 timing: the tracker's rank, mark, scan and room a cycle apart

A granted burst is written in its grant cycle and takes its rank and its mark a
cycle later, from the registered tail and overlap result. The sweep's scan
selects its entry by a one-hot register, its range compare has a cycle of its
own, and a mark in flight counts in the live flag. The room and the free
count are found for every net change of the cycle and picked last. The range
compares use the package's compare tree. Nothing at any port moves.

--- a/rtl/cbu_tracker.sv
+++ b/rtl/cbu_tracker.sv
@@ -31,7 +31,19 @@
 
   function automatic logic overlaps(input logic [48:0] base, input logic [48:0] top,
                                     input logic [47:0] low, input logic [48:0] high);
-    return base < high && {1'b0, low} < top;
+    return less_than(base, high) && less_than({1'b0, low}, top);
+  endfunction
+
+  // mark each bit whose lower bits are all set, as a prefix tree
+  function automatic logic [DEPTH-1:0] all_below(input logic [DEPTH-1:0] bits);
+    logic [DEPTH-1:0] prefix;
+    prefix = bits;
+    for (int span = 1; span < DEPTH; span = span * 2) begin
+      for (int i = DEPTH - 1; i >= span; i--) begin
+        prefix[i] = prefix[i] & prefix[i - span];
+      end
+    end
+    return {prefix[DEPTH-2:0], 1'b1};
   endfunction
 
   // hold the entry state
@@ -92,54 +104,108 @@
   logic [DEPTH-1:0] write_low;
   logic [DEPTH-1:0] write_high;
 
-  assign free_low = ~entry_valid & (entry_valid + DEPTH'(1));
+  assign free_low = ~entry_valid & all_below(entry_valid);
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_reverse
     assign free_reversed[i] = !entry_valid[DEPTH-1-i];
     assign free_high[i] = free_high_reversed[DEPTH-1-i];
   end
 
-  assign free_high_reversed = free_reversed & (~free_reversed + DEPTH'(1));
+  assign free_high_reversed = free_reversed & all_below(~free_reversed);
   assign write_low = free_low & {DEPTH{grant[0]}};
   assign write_high = free_high & {DEPTH{grant[1]}};
 
   // find the youngest entry of each new burst's key
   logic [DEPTH-1:0] tail_hit [NUM_BANKS];
-  logic [RANK_W-1:0] new_rank [NUM_BANKS];
-
-  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_rank
-    logic [RANK_W-1:0] tail_rank;
-    logic [RANK_W:0] count;
-    logic [1:0] retired;
 
+  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_tail
     for (genvar i = 0; i < DEPTH; i++) begin : g_hit
       assign tail_hit[k][i] = entry_valid[i] && entry_tail[i] && entry_key[i] == alloc_key[k];
     end
+  end
+
+  // A new entry takes its rank and mark in the cycle after its write, from
+  // the youngest entry of its key as it stands then. Until that cycle its rank
+  // is all ones, which no completion frees.
+  logic [NUM_BANKS-1:0] rank_pending;
+  logic [NUM_BANKS-1:0] pending_mark;
+  logic [DEPTH-1:0] pending_tail [NUM_BANKS];
+  logic [DEPTH-1:0] pending_entry [NUM_BANKS];
+  logic pending_clk;
+
+  cbu_clock_gate u_pending_gate (
+    .clk(clk),
+    .en(|grant),
+    .test_en(test_en),
+    .gclk(pending_clk)
+  );
+
+  always_ff @(posedge pending_clk) begin
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      pending_mark[k] <= alloc_mark[k];
+      pending_tail[k] <= tail_hit[k];
+    end
+    pending_entry[0] <= free_low;
+    pending_entry[1] <= free_high;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rank_pending <= '0;
+    end else begin
+      rank_pending <= grant;
+    end
+  end
+
+  // Rank the entries written in the last cycle, with and without this cycle's
+  // completions of the key. A new entry then picks by its own completion hit,
+  // which matches its key exactly when the completion retires an older entry.
+  logic [RANK_W-1:0] new_rank [NUM_BANKS];
+  logic [RANK_W-1:0] new_rank_less [NUM_BANKS];
+
+  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_rank
+    logic [RANK_W-1:0] tail_rank;
+    logic tail_live;
+    logic [RANK_W-1:0] rank_down;
 
     always_comb begin
       tail_rank = '0;
       for (int i = 0; i < DEPTH; i++) begin
-        tail_rank = tail_rank | ({RANK_W{tail_hit[k][i]}} & entry_rank[i]);
+        tail_rank = tail_rank | ({RANK_W{pending_tail[k][i]}} & entry_rank[i]);
       end
     end
 
-    // count the older entries that stay live after this cycle's completions
-    assign count = (|tail_hit[k]) ? {1'b0, tail_rank} + 1'b1 : '0;
-    assign retired = 2'(cpl_live[0] && cpl_key[0] == alloc_key[k])
-                     + 2'(cpl_live[1] && cpl_key[1] == alloc_key[k]);
-    assign new_rank[k] = count > (RANK_W+1)'(retired) ? RANK_W'(count - (RANK_W+1)'(retired)) : '0;
+    // count the older entries that stay live
+    assign tail_live = |(pending_tail[k] & entry_valid);
+    assign rank_down = tail_rank == '0 ? '0 : tail_rank - 1'b1;
+    assign new_rank[k] = tail_live ? tail_rank + 1'b1 : '0;
+
+    always_comb begin
+      if (!tail_live) begin
+        new_rank_less[k] = '0;
+      end else if (cpl_same) begin
+        new_rank_less[k] = rank_down;
+      end else begin
+        new_rank_less[k] = tail_rank;
+      end
+    end
   end
 
   // scan the entries at the start of a sweep
   logic scan_active;
   logic [RANK_W-1:0] scan_idx;
+  logic [DEPTH-1:0] scan_select;
   logic sample_valid;
   logic sample_live;
   logic [RANK_W-1:0] sample_idx;
   logic [48:0] sample_base;
   logic [48:0] sample_top;
   logic sample_clk;
+  logic select_clk;
+  logic sample_kept;
+  logic scan_hit_live;
   logic scan_hit;
+  logic [RANK_W-1:0] scan_hit_idx;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -160,6 +226,22 @@
     end
   end
 
+  // keep the scanned entry as a one-hot select
+  cbu_clock_gate u_select_gate (
+    .clk(clk),
+    .en(sweep_started || scan_active),
+    .test_en(test_en),
+    .gclk(select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
+    if (sweep_started) begin
+      scan_select <= DEPTH'(1);
+    end else begin
+      scan_select <= scan_select << 1;
+    end
+  end
+
   cbu_clock_gate u_sample_gate (
     .clk(clk),
     .en(scan_active),
@@ -177,9 +259,9 @@
     scan_base = '0;
     scan_top = '0;
     for (int i = 0; i < DEPTH; i++) begin
-      scan_live = scan_live | (scan_idx == RANK_W'(i) && entry_valid[i]);
-      scan_base = scan_base | ({49{scan_idx == RANK_W'(i)}} & entry_burst[i].base);
-      scan_top = scan_top | ({49{scan_idx == RANK_W'(i)}} & entry_burst[i].top);
+      scan_live = scan_live | (scan_select[i] && entry_valid[i]);
+      scan_base = scan_base | ({49{scan_select[i]}} & entry_burst[i].base);
+      scan_top = scan_top | ({49{scan_select[i]}} & entry_burst[i].top);
     end
   end
 
@@ -190,10 +272,37 @@
     sample_top <= scan_top;
   end
 
-  // The mark lands one cycle after the sample. The entry then still holds the
-  // sampled burst or is free, because a freed entry is reused only in a later
-  // cycle, and an allocation writes its own mark over the stale one.
-  assign scan_hit = sample_valid && sample_live && overlaps(sample_base, sample_top, range_base, range_top);
+  // The range is compared in the cycle after the sample and the mark lands in
+  // the cycle after that. The compare drops an entry that was freed after the
+  // sample, so the mark cannot reach a burst written into it later. An entry
+  // still live at the compare can be freed and written only in the landing
+  // cycle, and the write then wins.
+  always_comb begin
+    sample_kept = 1'b0;
+    for (int i = 0; i < DEPTH; i++) begin
+      sample_kept = sample_kept | (sample_idx == RANK_W'(i) && entry_valid[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      scan_hit <= 1'b0;
+    end else begin
+      scan_hit <= sample_valid && sample_live && sample_kept
+                  && overlaps(sample_base, sample_top, range_base, range_top);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    scan_hit_idx <= sample_idx;
+  end
+
+  always_comb begin
+    scan_hit_live = 1'b0;
+    for (int i = 0; i < DEPTH; i++) begin
+      scan_hit_live = scan_hit_live | (scan_hit_idx == RANK_W'(i) && entry_valid[i]);
+    end
+  end
 
   // update the entries
   logic [DEPTH-1:0] free_first;
@@ -204,7 +313,10 @@
     logic hit_second;
     logic rank_zero;
     logic rank_one;
+    logic [RANK_W-1:0] rank_less;
     logic write_any;
+    logic ranked_low;
+    logic ranked_high;
     logic valid_q;
     logic tail_q;
     logic marked_q;
@@ -225,12 +337,18 @@
     assign rank_zero = rank_q == '0;
     assign rank_one = rank_q == RANK_W'(1);
 
+    // Both completions hit an entry only when their keys are equal, so the
+    // decrement is formed from the registers and picked by the hit.
+    assign rank_less = rank_q - (cpl_same ? RANK_W'(2) : RANK_W'(1));
+
     // Two completions of one key free ranks 0 and 1.
     assign free_first[i] = hit_first && rank_zero;
     assign free_second[i] = hit_second && (cpl_same ? rank_one : rank_zero);
 
     // store a new burst
     assign write_any = write_low[i] || write_high[i];
+    assign ranked_low = rank_pending[0] && pending_entry[0][i];
+    assign ranked_high = rank_pending[1] && pending_entry[1][i];
 
     cbu_clock_gate u_burst_gate (
       .clk(clk),
@@ -253,27 +371,31 @@
 
     // keep rank, tail and mark
     always_ff @(posedge clk) begin
-      if (write_low[i]) begin
-        rank_q <= new_rank[0];
+      if (write_any) begin
+        rank_q <= '1;
         tail_q <= 1'b1;
-        marked_q <= alloc_mark[0];
-      end else if (write_high[i]) begin
-        rank_q <= new_rank[1];
-        tail_q <= 1'b1;
-        marked_q <= alloc_mark[1];
+        marked_q <= 1'b0;
       end else begin
-        rank_q <= rank_q - RANK_W'(hit_first) - RANK_W'(hit_second);
+        if (ranked_low) begin
+          rank_q <= hit_first || hit_second ? new_rank_less[0] : new_rank[0];
+          marked_q <= pending_mark[0];
+        end else if (ranked_high) begin
+          rank_q <= hit_first || hit_second ? new_rank_less[1] : new_rank[1];
+          marked_q <= pending_mark[1];
+        end else begin
+          rank_q <= hit_first || hit_second ? rank_less : rank_q;
+          marked_q <= marked_q || (scan_hit && scan_hit_idx == RANK_W'(i));
+        end
         tail_q <= tail_q && !(grant[0] && tail_hit[0][i]) && !(grant[1] && tail_hit[1][i]);
-        marked_q <= marked_q || (scan_hit && sample_idx == RANK_W'(i));
       end
     end
   end
 
   // count free places
   logic [COUNT_W-1:0] free_count;
-  logic [COUNT_W-1:0] free_next;
+  logic [COUNT_W-1:0] free_kept;
   logic [2:0] returned;
-  logic [1:0] freed;
+  logic [1:0] freed_any;
 
   always_comb begin
     returned = '0;
@@ -288,8 +410,46 @@
     end
   end
 
-  assign freed = 2'(|free_first) + 2'(|free_second);
-  assign free_next = free_count + COUNT_W'(returned) + COUNT_W'(freed) - COUNT_W'(trk_reserve);
+  assign freed_any = {|free_second, |free_first};
+  assign free_kept = free_count + COUNT_W'(returned);
+
+  // Completions and reservations come late in the cycle, so the count and the
+  // room are formed for each of their five net changes, picked by the freed
+  // places and then by the reserved ones.
+  logic [COUNT_W-1:0] count_option [5];
+  logic [1:0] room_option [5];
+  logic [2:0] freed_select;
+  logic [2:0] reserve_select;
+  logic [COUNT_W-1:0] count_reserved [3];
+  logic [1:0] room_reserved [3];
+  logic [COUNT_W-1:0] free_next;
+  logic [1:0] room_next;
+
+  for (genvar d = 0; d < 5; d++) begin : g_option
+    assign count_option[d] = free_kept + COUNT_W'(d) - COUNT_W'(2);
+    assign room_option[d] = count_option[d] > COUNT_W'(2) ? 2'd2 : count_option[d][1:0];
+  end
+
+  assign freed_select = {&freed_any, ^freed_any, ~|freed_any};
+  assign reserve_select = {trk_reserve == 2'd2, trk_reserve == 2'd1, trk_reserve == 2'd0};
+
+  always_comb begin
+    for (int r = 0; r < 3; r++) begin
+      count_reserved[r] = '0;
+      room_reserved[r] = '0;
+      for (int f = 0; f < 3; f++) begin
+        count_reserved[r] = count_reserved[r] | ({COUNT_W{freed_select[f]}} & count_option[f - r + 2]);
+        room_reserved[r] = room_reserved[r] | ({2{freed_select[f]}} & room_option[f - r + 2]);
+      end
+    end
+
+    free_next = '0;
+    room_next = '0;
+    for (int r = 0; r < 3; r++) begin
+      free_next = free_next | ({COUNT_W{reserve_select[r]}} & count_reserved[r]);
+      room_next = room_next | ({2{reserve_select[r]}} & room_reserved[r]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -297,14 +457,16 @@
       trk_room <= 2'd2;
     end else begin
       free_count <= free_next;
-      trk_room <= free_next > COUNT_W'(2) ? 2'd2 : free_next[1:0];
+      trk_room <= room_next;
     end
   end
 
-  assign marked_live = |(entry_valid & entry_marked) || scan_active || sample_valid;
+  assign marked_live = |(entry_valid & entry_marked) || |(rank_pending & pending_mark)
+                       || scan_active || sample_valid || (scan_hit && scan_hit_live);
 
   // check the accounting
   a_count_range: assert property (@(posedge clk) disable iff (rst) free_count <= COUNT_W'(DEPTH));
+  a_reserve_range: assert property (@(posedge clk) disable iff (rst) trk_reserve <= 2'd2);
   a_room_low: assert property (@(posedge clk) disable iff (rst) !grant[0] || |free_low);
   a_room_high: assert property (@(posedge clk) disable iff (rst) !grant[1] || |free_high);
   a_room_both: assert property (@(posedge clk) disable iff (rst) !(&grant) || free_low != free_high);
