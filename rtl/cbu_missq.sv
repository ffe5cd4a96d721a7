// Miss queue

module cbu_missq
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic core_ready,
  input  logic epoch,
  input  logic gen,
  input  logic [47:4] tag_base,

  // admission
  input  logic [5:0] samp_id [NUM_SOURCES],
  output logic [NUM_SOURCES-1:0] mq_block,
  output logic [1:0] mq_room,
  input  logic [1:0] mq_reserve,

  // replay
  output logic replay_valid,
  output logic replay_bank,
  output logic [2:0] replay_src,
  input  logic replay_grant,
  output req_t rp_req,
  output meta_t rp_meta,

  // lanes
  input  logic [2:0] dq_src [NUM_BANKS],
  input  logic [5:0] dq_id [NUM_BANKS],
  output logic [NUM_BANKS-1:0] dq_dep,
  input  logic [NUM_BANKS-1:0] c_valid,
  input  logic [2:0] c_kind [NUM_BANKS],
  input  meta_t c_meta [NUM_BANKS],
  input  req_t c_req [NUM_BANKS],

  // sweep flush
  input  logic tflush_req,
  input  logic [7:0] tflush_idx,
  output logic tflush_ack,

  // tag change notices
  input  logic memtag_valid,
  output logic memtag_ready,
  input  logic [47:10] memtag_addr,

  // fill master
  output logic memfill_arvalid,
  input  logic memfill_arready,
  output logic [47:0] memfill_araddr,
  output logic memfill_arid,
  input  logic memfill_rvalid,
  output logic memfill_rready,
  input  logic [127:0] memfill_rdata,
  input  logic memfill_rid,
  input  logic [1:0] memfill_rresp,

  output logic walk_done,
  output logic old_gen,
  output logic fill_old_busy
);

  localparam int DEPTH = MISSQ_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  localparam logic [1:0] STATE_NEED = 2'd0;
  localparam logic [1:0] STATE_VALIDATING = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_REPLAYING = 2'd3;

  // compare ordering keys (source, and ID for an AR)
  function automatic logic key_match(
    input logic [2:0] src_a,
    input logic [5:0] id_a,
    input logic [2:0] src_b,
    input logic [5:0] id_b
  );
    return (src_a == src_b) & (src_a[0] | (id_a == id_b));
  endfunction

  // pick the oldest entry of a mask
  function automatic logic [DEPTH-1:0] pick_oldest(
    input logic [DEPTH-1:0] mask,
    input logic [DEPTH-1:0] order [DEPTH]
  );
    logic [DEPTH-1:0] pick;
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = mask[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (~mask[j] | order[i][j]);
        end
      end
    end
    return pick;
  endfunction

  // hold the entries
  logic [DEPTH-1:0] entry_valid;
  logic [1:0] entry_state [DEPTH];
  logic [1:0] entry_result [DEPTH];
  logic [DEPTH-1:0] entry_result_epoch;
  req_t entry_req [DEPTH];
  logic [2:0] entry_src [DEPTH];
  logic [DEPTH-1:0] entry_gen;

  // decode the commit events
  logic [NUM_BANKS-1:0] device_commit;
  logic [NUM_BANKS-1:0] allocate;
  logic [NUM_BANKS-1:0] retire;
  logic [NUM_BANKS-1:0] bounce;
  logic [DEPTH-1:0] retire_hot;
  logic [DEPTH-1:0] bounce_hot;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_commit
    assign device_commit[b] = c_valid[b] & ~c_meta[b].replay;
    assign allocate[b] = device_commit[b] & ((c_kind[b] == COMMIT_ENQ_READY) | (c_kind[b] == COMMIT_ENQ_MISS));
    assign retire[b] = c_valid[b] & c_meta[b].replay & (c_kind[b] == COMMIT_REPLAY_DONE);
    assign bounce[b] = c_valid[b] & c_meta[b].replay & (c_kind[b] == COMMIT_REPLAY_BOUNCE);
  end

  always_comb begin
    retire_hot = '0;
    bounce_hot = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (c_meta[b].qidx == MISSQ_IDX_W'(e)) begin
          retire_hot[e] = retire_hot[e] | retire[b];
          bounce_hot[e] = bounce_hot[e] | bounce[b];
        end
      end
    end
  end

  // Lane 0 takes the lowest free entry and lane 1 the highest, so neither waits for the other's kind.
  logic [DEPTH-1:0] lowest_free;
  logic [DEPTH-1:0] highest_free;
  logic [DEPTH-1:0] allocate_hot [NUM_BANKS];

  always_comb begin
    lowest_free = '0;
    highest_free = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        lowest_free = '0;
        lowest_free[e] = 1'b1;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_valid[e]) begin
        highest_free = '0;
        highest_free[e] = 1'b1;
      end
    end
  end

  assign allocate_hot[0] = allocate[0] ? lowest_free : '0;
  assign allocate_hot[1] = allocate[1] ? highest_free : '0;

  // count free entries less reservations
  logic [3:0] room_count;
  logic [2:0] room_gain;
  logic [4:0] room_base;
  logic [4:0] room_less [3];
  logic [1:0] room_saturated [3];
  logic [3:0] room_next;
  logic [1:0] room_next_saturated;

  always_comb begin
    room_gain = 3'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      room_gain = room_gain + {2'b00, device_commit[b] & ~allocate[b]} + {2'b00, retire[b]};
    end
    room_base = {1'b0, room_count} + {2'b00, room_gain};
    for (int r = 0; r < 3; r++) begin
      room_less[r] = room_base - 5'(r);
      room_saturated[r] = (room_less[r] >= 5'd2) ? 2'd2 : room_less[r][1:0];
    end
  end

  // the reservation count arrives late, so it only selects among precomputed values
  always_comb begin
    case (mq_reserve)
      2'd0: begin
        room_next = room_less[0][3:0];
        room_next_saturated = room_saturated[0];
      end
      2'd1: begin
        room_next = room_less[1][3:0];
        room_next_saturated = room_saturated[1];
      end
      default: begin
        room_next = room_less[2][3:0];
        room_next_saturated = room_saturated[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_count <= 4'(DEPTH);
      mq_room <= 2'd2;
    end else begin
      room_count <= room_next;
      mq_room <= room_next_saturated;
    end
  end

  // keep age order and keys, bit (i, j) for i < j
  logic [PAIRS-1:0] age_bits;
  logic [PAIRS-1:0] key_bits;
  logic [PAIRS-1:0] age_next;
  logic [PAIRS-1:0] key_next;
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] same_key [DEPTH];
  logic [DEPTH-1:0] new_match [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        new_match[b][e] = key_match(c_meta[b].src, c_req[b].id, entry_src[e], entry_req[e].id);
      end
    end
  end

  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < DEPTH; i++) begin
      older[i][i] = 1'b0;
      same_key[i][i] = 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        older[i][j] = age_bits[pair];
        older[j][i] = ~age_bits[pair];
        same_key[i][j] = key_bits[pair];
        same_key[j][i] = key_bits[pair];
        pair = pair + 1;
      end
    end
  end

  // A new entry is younger than every other, and lane 1's is younger than lane 0's. Two entries allocated
  // together never share a key, because a source is picked at most once a cycle.
  always_comb begin
    int pair;
    pair = 0;
    age_next = age_bits;
    key_next = key_bits;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (allocate_hot[0][j]) begin
          age_next[pair] = 1'b1;
          key_next[pair] = new_match[0][i];
        end
        if (allocate_hot[0][i]) begin
          age_next[pair] = 1'b0;
          key_next[pair] = new_match[0][j];
        end
        if (allocate_hot[1][j]) begin
          age_next[pair] = 1'b1;
          key_next[pair] = ~allocate_hot[0][i] & new_match[1][i];
        end
        if (allocate_hot[1][i]) begin
          age_next[pair] = 1'b0;
          key_next[pair] = ~allocate_hot[0][j] & new_match[1][j];
        end
        pair = pair + 1;
      end
    end
  end

  logic order_clk;

  cbu_clock_gate u_order_gate (
    .clk(clk),
    .en(|allocate),
    .test_en(test_en),
    .gclk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    age_bits <= age_next;
    key_bits <= key_next;
  end

  // store the request of a new entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    req_t stored_req;
    logic [2:0] stored_src;
    logic stored_gen;

    cbu_clock_gate u_gate (
      .clk(clk),
      .en(allocate_hot[0][e] | allocate_hot[1][e]),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (allocate_hot[1][e]) begin
        stored_req <= c_req[1];
        stored_src <= c_meta[1].src;
        stored_gen <= c_meta[1].gen;
      end else begin
        stored_req <= c_req[0];
        stored_src <= c_meta[0].src;
        stored_gen <= c_meta[0].gen;
      end
    end

    assign entry_req[e] = stored_req;
    assign entry_src[e] = stored_src;
    assign entry_gen[e] = stored_gen;
  end

  // offer the oldest READY entry with no older entry of its key
  logic [DEPTH-1:0] ready_mask;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] replay_entry;
  logic [DEPTH-1:0] replay_best;

  logic [DEPTH-1:0] replaying_mask;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      ready_mask[e] = entry_valid[e] & (entry_state[e] == STATE_READY);
      replaying_mask[e] = entry_valid[e] & (entry_state[e] == STATE_REPLAYING);
      blocked[e] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != e) begin
          blocked[e] = blocked[e] | (entry_valid[j] & older[j][e] & same_key[e][j]);
        end
      end
    end
  end

  assign eligible = ready_mask & ~blocked;
  assign replay_best = pick_oldest(eligible, older);

  // select its bank and source
  logic [3:0] best_offer;

  always_comb begin
    best_offer = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (replay_best[e]) begin
        best_offer = best_offer | {entry_req[e].handle[4], entry_src[e]};
      end
    end
  end

  // A granted entry is still READY in the cycle of its grant, so no replay is offered in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_entry <= '0;
      replay_valid <= 1'b0;
      replay_bank <= 1'b0;
      replay_src <= 3'd0;
    end else begin
      replay_entry <= replay_best;
      replay_valid <= ~replay_grant & (|replay_best);
      {replay_bank, replay_src} <= best_offer;
    end
  end

  // choose the entry to validate
  logic [DEPTH-1:0] need_mask;
  logic [DEPTH-1:0] need_oldest;
  logic claim;
  logic [DEPTH-1:0] validator_entry;
  logic validator_port_req;
  logic port_validator;
  logic complete;
  logic [1:0] complete_result;
  logic complete_epoch;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      need_mask[e] = entry_valid[e] & (entry_state[e] == STATE_NEED);
    end
  end

  assign need_oldest = pick_oldest(need_mask, older);

  // share the read port, replay first
  logic [DEPTH-1:0] port_sel;
  logic port_replay;
  req_t port_req_data;
  logic [2:0] port_src;
  logic port_gen;
  logic [1:0] port_result;
  logic port_result_epoch;
  logic [MISSQ_IDX_W-1:0] port_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_sel <= '0;
      port_replay <= 1'b0;
      port_validator <= 1'b0;
    end else begin
      port_replay <= replay_grant;
      port_validator <= validator_port_req & ~replay_grant;
      if (replay_grant) begin
        port_sel <= replay_entry;
      end else if (validator_port_req) begin
        port_sel <= validator_entry;
      end else begin
        port_sel <= '0;
      end
    end
  end

  always_comb begin
    port_req_data = '0;
    port_src = 3'd0;
    port_gen = 1'b0;
    port_result = 2'd0;
    port_result_epoch = 1'b0;
    port_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (port_sel[e]) begin
        port_req_data = port_req_data | entry_req[e];
        port_src = port_src | entry_src[e];
        port_gen = port_gen | entry_gen[e];
        port_result = port_result | entry_result[e];
        port_result_epoch = port_result_epoch | entry_result_epoch[e];
        port_index = port_index | MISSQ_IDX_W'(e);
      end
    end
  end

  // hold the replay payload for S1
  logic replay_clk;

  cbu_clock_gate u_replay_gate (
    .clk(clk),
    .en(port_replay),
    .test_en(test_en),
    .gclk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    rp_req <= port_req_data;
    rp_meta.src <= port_src;
    rp_meta.gen <= port_gen;
    rp_meta.replay <= 1'b1;
    rp_meta.qidx <= port_index;
    rp_meta.result <= port_result;
    rp_meta.result_epoch <= port_result_epoch;
  end

  // update the entry states
  logic [DEPTH-1:0] grant_hot;
  logic [DEPTH-1:0] claim_hot;
  logic [DEPTH-1:0] complete_hot;

  assign grant_hot = replay_grant ? replay_entry : '0;
  assign claim_hot = claim ? need_oldest : '0;
  assign complete_hot = complete ? validator_entry : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_state[e] <= STATE_NEED;
      end else if (allocate_hot[0][e] | allocate_hot[1][e]) begin
        entry_valid[e] <= 1'b1;
        if (allocate_hot[1][e]) begin
          entry_state[e] <= (c_kind[1] == COMMIT_ENQ_READY) ? STATE_READY : STATE_NEED;
        end else begin
          entry_state[e] <= (c_kind[0] == COMMIT_ENQ_READY) ? STATE_READY : STATE_NEED;
        end
      end else if (retire_hot[e]) begin
        entry_valid[e] <= 1'b0;
      end else if (bounce_hot[e]) begin
        entry_state[e] <= STATE_NEED;
      end else if (grant_hot[e]) begin
        entry_state[e] <= STATE_REPLAYING;
      end else if (claim_hot[e]) begin
        entry_state[e] <= STATE_VALIDATING;
      end else if (complete_hot[e]) begin
        entry_state[e] <= STATE_READY;
      end
    end
  end

  // record the entry results
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate_hot[1][e]) begin
        entry_result[e] <= RESULT_HIT;
        entry_result_epoch[e] <= c_meta[1].result_epoch;
      end else if (allocate_hot[0][e]) begin
        entry_result[e] <= RESULT_HIT;
        entry_result_epoch[e] <= c_meta[0].result_epoch;
      end else if (complete_hot[e]) begin
        entry_result[e] <= complete_result;
        entry_result_epoch[e] <= complete_epoch;
      end
    end
  end

  // match requests against the entries
  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      mq_block[s] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        mq_block[s] = mq_block[s]
                      | (entry_valid[e] & (entry_src[e] == 3'(s))
                         & ((s % 2 == 1) | (entry_req[e].id == samp_id[s])));
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      dq_dep[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        dq_dep[b] = dq_dep[b]
                    | (entry_valid[e] & key_match(dq_src[b], dq_id[b], entry_src[e], entry_req[e].id));
      end
    end
  end

  assign old_gen = |(entry_valid & (entry_gen ^ {DEPTH{gen}}));

  // connect the validator, tag-bit cache and fill master
  logic notice_fire;
  logic [7:0] line_index;
  logic [29:0] line_tag;
  logic [5:0] line_bit;
  logic lookup_valid;
  logic lookup_fire;
  logic result_valid;
  logic result_hit;
  logic result_bit;
  logic install_valid;
  logic install_done;
  logic [1:0] fill_start;
  logic [47:4] fill_line_addr;
  logic [47:4] fill_cap_addr;
  logic fill_half;
  logic [1:0] fill_free;
  logic [1:0] fill_done;
  logic fill_error;
  logic [63:0] fill_line;
  logic [127:0] fill_cap;

  cbu_validator u_validator (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .epoch(epoch),
    .tag_base(tag_base),
    .need_any(|need_mask),
    .need_oldest(need_oldest),
    .claim(claim),
    .entry(validator_entry),
    .port_req(validator_port_req),
    .port_go(port_validator),
    .port_handle(port_req_data.handle[47:4]),
    .port_cap(port_req_data.cap),
    .complete(complete),
    .complete_result(complete_result),
    .complete_epoch(complete_epoch),
    .notice_fire(notice_fire),
    .notice_line(memtag_addr),
    .line_index(line_index),
    .line_tag(line_tag),
    .line_bit(line_bit),
    .lookup_valid(lookup_valid),
    .lookup_fire(lookup_fire),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_bit(result_bit),
    .install_valid(install_valid),
    .install_done(install_done),
    .fill_start(fill_start),
    .fill_line_addr(fill_line_addr),
    .fill_cap_addr(fill_cap_addr),
    .fill_half(fill_half),
    .fill_free(fill_free),
    .fill_done(fill_done),
    .fill_error(fill_error),
    .fill_line(fill_line),
    .fill_cap(fill_cap)
  );

  cbu_tagcache u_tagcache (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .memtag_valid(memtag_valid),
    .memtag_ready(memtag_ready),
    .memtag_index(memtag_addr[17:10]),
    .notice_fire(notice_fire),
    .tflush_req(tflush_req),
    .tflush_idx(tflush_idx),
    .tflush_ack(tflush_ack),
    .line_index(line_index),
    .line_tag(line_tag),
    .line_bit(line_bit),
    .install_valid(install_valid),
    .install_line(fill_line),
    .install_done(install_done),
    .lookup_valid(lookup_valid),
    .lookup_fire(lookup_fire),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_bit(result_bit),
    .walk_done(walk_done)
  );

  cbu_fill u_fill (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .core_ready(core_ready),
    .epoch(epoch),
    .start(fill_start),
    .line_addr(fill_line_addr),
    .cap_addr(fill_cap_addr),
    .line_half(fill_half),
    .free(fill_free),
    .done(fill_done),
    .error(fill_error),
    .line_data(fill_line),
    .cap_data(fill_cap),
    .old_busy(fill_old_busy),
    .memfill_arvalid(memfill_arvalid),
    .memfill_arready(memfill_arready),
    .memfill_araddr(memfill_araddr),
    .memfill_arid(memfill_arid),
    .memfill_rvalid(memfill_rvalid),
    .memfill_rready(memfill_rready),
    .memfill_rdata(memfill_rdata),
    .memfill_rid(memfill_rid),
    .memfill_rresp(memfill_rresp)
  );

  // check the queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (room_base >= {3'b000, mq_reserve});
      assert ((((allocate_hot[0] | allocate_hot[1]) & entry_valid) | (allocate_hot[0] & allocate_hot[1])) == '0);
      assert (!replay_grant || replay_valid);
      assert (((retire_hot | bounce_hot) & ~replaying_mask) == '0);
    end
  end

endmodule
