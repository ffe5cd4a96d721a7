// Burst tracker

module cbu_tracker
  import cbu_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  output logic [1:0] trk_room,
  input  logic [1:0] trk_reserve,
  input  logic [NUM_BANKS-1:0] c_valid,
  input  logic [2:0] c_kind [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] e_valid,
  input  memreq_t e_req [NUM_BANKS],
  input  burst_t e_burst [NUM_BANKS],
  input  logic [1:0] cpl_valid,
  input  logic [1:0][1:0] cpl_port,
  input  logic [1:0] cpl_write,
  input  logic [1:0][5:0] cpl_id,
  input  logic sweep_started,
  input  logic sweep_busy,
  input  logic [47:0] range_base,
  input  logic [48:0] range_top,
  output logic marked_live
);

  localparam int RANK_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic overlaps(input logic [48:0] base, input logic [48:0] top,
                                    input logic [47:0] low, input logic [48:0] high);
    return base < high && {1'b0, low} < top;
  endfunction

  // hold the entry state
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_tail;
  logic [DEPTH-1:0] entry_marked;
  logic [RANK_W-1:0] entry_rank [DEPTH];
  burst_t entry_burst [DEPTH];
  logic [8:0] entry_key [DEPTH];

  // Completions come from the pins with a large input delay, so they are
  // registered before they meet the entries.
  logic [1:0] cpl_live;
  logic [8:0] cpl_key [2];
  logic cpl_same;
  logic cpl_clk;

  cbu_clock_gate u_cpl_gate (
    .clk(clk),
    .en(|cpl_valid),
    .test_en(test_en),
    .gclk(cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_key[0] <= {cpl_port[0], cpl_write[0], cpl_id[0]};
    cpl_key[1] <= {cpl_port[1], cpl_write[1], cpl_id[1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_live <= '0;
    end else begin
      cpl_live <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_same <= &cpl_valid && {cpl_port[0], cpl_write[0], cpl_id[0]} == {cpl_port[1], cpl_write[1], cpl_id[1]};
  end

  // decode the grants
  logic [NUM_BANKS-1:0] grant;
  logic [8:0] alloc_key [NUM_BANKS];
  logic [NUM_BANKS-1:0] alloc_mark;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_grant
    assign grant[k] = e_valid[k] && !e_req[k].verdict[3];
    assign alloc_key[k] = {e_burst[k].port, e_burst[k].write, e_burst[k].id};
    assign alloc_mark[k] = sweep_busy && overlaps(e_burst[k].base, e_burst[k].top, range_base, range_top);
  end

  // pick free entries from both ends
  logic [DEPTH-1:0] free_low;
  logic [DEPTH-1:0] free_reversed;
  logic [DEPTH-1:0] free_high_reversed;
  logic [DEPTH-1:0] free_high;
  logic [DEPTH-1:0] write_low;
  logic [DEPTH-1:0] write_high;

  assign free_low = ~entry_valid & (entry_valid + DEPTH'(1));

  for (genvar i = 0; i < DEPTH; i++) begin : g_reverse
    assign free_reversed[i] = !entry_valid[DEPTH-1-i];
    assign free_high[i] = free_high_reversed[DEPTH-1-i];
  end

  assign free_high_reversed = free_reversed & (~free_reversed + DEPTH'(1));
  assign write_low = free_low & {DEPTH{grant[0]}};
  assign write_high = free_high & {DEPTH{grant[1]}};

  // find the youngest entry of each new burst's key
  logic [DEPTH-1:0] tail_hit [NUM_BANKS];
  logic [RANK_W-1:0] new_rank [NUM_BANKS];

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_rank
    logic [RANK_W-1:0] tail_rank;
    logic [RANK_W:0] count;
    logic [1:0] retired;

    for (genvar i = 0; i < DEPTH; i++) begin : g_hit
      assign tail_hit[k][i] = entry_valid[i] && entry_tail[i] && entry_key[i] == alloc_key[k];
    end

    always_comb begin
      tail_rank = '0;
      for (int i = 0; i < DEPTH; i++) begin
        tail_rank = tail_rank | ({RANK_W{tail_hit[k][i]}} & entry_rank[i]);
      end
    end

    // count the older entries that stay live after this cycle's completions
    assign count = (|tail_hit[k]) ? {1'b0, tail_rank} + 1'b1 : '0;
    assign retired = 2'(cpl_live[0] && cpl_key[0] == alloc_key[k])
                     + 2'(cpl_live[1] && cpl_key[1] == alloc_key[k]);
    assign new_rank[k] = count > (RANK_W+1)'(retired) ? RANK_W'(count - (RANK_W+1)'(retired)) : '0;
  end

  // scan the entries at the start of a sweep
  logic scan_active;
  logic [RANK_W-1:0] scan_idx;
  logic sample_valid;
  logic sample_live;
  logic [RANK_W-1:0] sample_idx;
  logic [48:0] sample_base;
  logic [48:0] sample_top;
  logic sample_clk;
  logic scan_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_idx <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (sweep_started) begin
        scan_active <= 1'b1;
        scan_idx <= '0;
      end else if (scan_active) begin
        scan_active <= scan_idx != RANK_W'(DEPTH - 1);
        if (scan_idx != RANK_W'(DEPTH - 1)) begin
          scan_idx <= scan_idx + 1'b1;
        end
      end
      sample_valid <= scan_active;
    end
  end

  cbu_clock_gate u_sample_gate (
    .clk(clk),
    .en(scan_active),
    .test_en(test_en),
    .gclk(sample_clk)
  );

  // select the scanned entry
  logic scan_live;
  logic [48:0] scan_base;
  logic [48:0] scan_top;

  always_comb begin
    scan_live = 1'b0;
    scan_base = '0;
    scan_top = '0;
    for (int i = 0; i < DEPTH; i++) begin
      scan_live = scan_live | (scan_idx == RANK_W'(i) && entry_valid[i]);
      scan_base = scan_base | ({49{scan_idx == RANK_W'(i)}} & entry_burst[i].base);
      scan_top = scan_top | ({49{scan_idx == RANK_W'(i)}} & entry_burst[i].top);
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_live <= scan_live;
    sample_idx <= scan_idx;
    sample_base <= scan_base;
    sample_top <= scan_top;
  end

  // The mark lands one cycle after the sample. The entry then still holds the
  // sampled burst or is free, because a freed entry is reused only in a later
  // cycle, and an allocation writes its own mark over the stale one.
  assign scan_hit = sample_valid && sample_live && overlaps(sample_base, sample_top, range_base, range_top);

  // update the entries
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] free_second;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic hit_first;
    logic hit_second;
    logic rank_zero;
    logic rank_one;
    logic write_any;
    logic valid_q;
    logic tail_q;
    logic marked_q;
    logic [RANK_W-1:0] rank_q;
    burst_t burst_q;
    logic burst_clk;

    assign entry_valid[i] = valid_q;
    assign entry_tail[i] = tail_q;
    assign entry_marked[i] = marked_q;
    assign entry_rank[i] = rank_q;
    assign entry_burst[i] = burst_q;
    assign entry_key[i] = {burst_q.port, burst_q.write, burst_q.id};

    // match the completions
    assign hit_first = valid_q && cpl_live[0] && entry_key[i] == cpl_key[0];
    assign hit_second = valid_q && cpl_live[1] && entry_key[i] == cpl_key[1];
    assign rank_zero = rank_q == '0;
    assign rank_one = rank_q == RANK_W'(1);

    // Two completions of one key free ranks 0 and 1.
    assign free_first[i] = hit_first && rank_zero;
    assign free_second[i] = hit_second && (cpl_same ? rank_one : rank_zero);

    // store a new burst
    assign write_any = write_low[i] || write_high[i];

    cbu_clock_gate u_burst_gate (
      .clk(clk),
      .en(write_any),
      .test_en(test_en),
      .gclk(burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      burst_q <= write_high[i] ? e_burst[1] : e_burst[0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= (valid_q && !free_first[i] && !free_second[i]) || write_any;
      end
    end

    // keep rank, tail and mark
    always_ff @(posedge clk) begin
      if (write_low[i]) begin
        rank_q <= new_rank[0];
        tail_q <= 1'b1;
        marked_q <= alloc_mark[0];
      end else if (write_high[i]) begin
        rank_q <= new_rank[1];
        tail_q <= 1'b1;
        marked_q <= alloc_mark[1];
      end else begin
        rank_q <= rank_q - RANK_W'(hit_first) - RANK_W'(hit_second);
        tail_q <= tail_q && !(grant[0] && tail_hit[0][i]) && !(grant[1] && tail_hit[1][i]);
        marked_q <= marked_q || (scan_hit && sample_idx == RANK_W'(i));
      end
    end
  end

  // count free places
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] free_next;
  logic [2:0] returned;
  logic [1:0] freed;

  always_comb begin
    returned = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (c_valid[b] && (c_kind[b] == COMMIT_ENQ_READY || c_kind[b] == COMMIT_ENQ_MISS
                         || c_kind[b] == COMMIT_REPLAY_BOUNCE)) begin
        returned = returned + 3'd1;
      end
      if (e_valid[b] && e_req[b].verdict[3]) begin
        returned = returned + 3'd1;
      end
    end
  end

  assign freed = 2'(|free_first) + 2'(|free_second);
  assign free_next = free_count + COUNT_W'(returned) + COUNT_W'(freed) - COUNT_W'(trk_reserve);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_W'(DEPTH);
      trk_room <= 2'd2;
    end else begin
      free_count <= free_next;
      trk_room <= free_next > COUNT_W'(2) ? 2'd2 : free_next[1:0];
    end
  end

  assign marked_live = |(entry_valid & entry_marked) || scan_active || sample_valid;

  // check the accounting
  a_count_range: assert property (@(posedge clk) disable iff (rst) free_count <= COUNT_W'(DEPTH));
  a_room_low: assert property (@(posedge clk) disable iff (rst) !grant[0] || |free_low);
  a_room_high: assert property (@(posedge clk) disable iff (rst) !grant[1] || |free_high);
  a_room_both: assert property (@(posedge clk) disable iff (rst) !(&grant) || free_low != free_high);
  a_keys_differ: assert property (@(posedge clk) disable iff (rst) !(&grant) || alloc_key[0] != alloc_key[1]);

endmodule
