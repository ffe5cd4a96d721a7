// Source registers and admission

module cbu_ingress
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic core_ready,
  input  logic gen,
  input  logic [NUM_SOURCES-1:0] src_valid,
  output logic [NUM_SOURCES-1:0] src_ready,
  input  req_t src_req [NUM_SOURCES],
  output req_t src_hold [NUM_SOURCES],
  output logic [NUM_SOURCES-1:0] src_hold_gen,
  output logic [5:0] samp_id [NUM_SOURCES],
  input  logic [NUM_SOURCES-1:0] mq_block,
  input  logic [1:0] mq_room,
  output logic [1:0] mq_reserve,
  input  logic [1:0] trk_room,
  output logic [1:0] trk_reserve,
  input  logic replay_valid,
  input  logic replay_bank,
  input  logic [2:0] replay_src,
  output logic replay_grant,
  input  logic [NUM_BANKS-1:0] sweep_req,
  input  logic [NUM_SOURCES-1:0] egress_release,
  output logic [NUM_SOURCES-1:0] s1_sel [NUM_BANKS],
  output logic [NUM_BANKS-1:0] s1_replay_sel,
  output logic [NUM_BANKS-1:0] s1_sweep_slot
);

  logic [NUM_SOURCES-1:0] samp_valid;
  logic [NUM_SOURCES-1:0] samp_bank;
  logic sample_clk;
  logic [NUM_SOURCES-1:0] credit_ok;
  logic [NUM_SOURCES-1:0] credit_taken;
  logic [NUM_SOURCES-1:0] candidate;
  logic [NUM_SOURCES-1:0] pick_sel [NUM_BANKS];
  logic [NUM_BANKS-1:0] pick_replay;
  logic [NUM_BANKS-1:0] pick_sweep;

  // sample valid, bank and ID
  always_ff @(posedge clk) begin
    if (rst) begin
      samp_valid <= '0;
    end else begin
      samp_valid <= src_valid & ~src_ready;
    end
  end

  cbu_clock_gate u_sample_gate (
    .clk(clk),
    .en(|src_valid),
    .test_en(test_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      samp_bank[s] <= src_req[s].handle[4];
      samp_id[s] <= src_req[s].id;
    end
  end

  // raise ready from the registered pick
  assign src_ready = pick_sel[0] | pick_sel[1];

  // count channel credits
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_credit
    logic [2:0] count;

    // A queued miss keeps its place, so a replay needs none. The count takes a pick one cycle late, from
    // the registered pick, to keep it off the arbiter's path.
    assign credit_taken[s] = src_ready[s];
    assign credit_ok[s] = (count[2] | count[1]) | (count[0] & ~credit_taken[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'(EGRESS_DEPTH);
      end else begin
        count <= count + 3'(egress_release[s]) - 3'(credit_taken[s]);
      end
    end

    // a channel never gets back more places than it has
    assert property (@(posedge clk) disable iff (rst) count <= 3'(EGRESS_DEPTH));
    assert property (@(posedge clk) disable iff (rst) !(credit_taken[s] & (count == 3'd0)));
  end

  // pick per bank
  assign candidate = samp_valid & ~src_ready & credit_ok;

  cbu_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .candidate(candidate),
    .candidate_bank(samp_bank),
    .mq_block(mq_block),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_src(replay_src),
    .mq_room(mq_room),
    .trk_room(trk_room),
    .sweep_req(sweep_req),
    .replay_grant(replay_grant),
    .mq_reserve(mq_reserve),
    .trk_reserve(trk_reserve),
    .pick_sel(pick_sel),
    .pick_replay(pick_replay),
    .pick_sweep(pick_sweep)
  );

  // carry the selects to S1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_sel <= '{default: '0};
      s1_replay_sel <= '0;
      s1_sweep_slot <= '0;
    end else begin
      s1_sel <= pick_sel;
      s1_replay_sel <= pick_replay;
      s1_sweep_slot <= pick_sweep;
    end
  end

  // capture the payload at the handshake
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_hold
    logic hold_clk;
    req_t hold;
    logic hold_gen;

    cbu_clock_gate u_hold_gate (
      .clk(clk),
      .en(src_valid[s] & src_ready[s]),
      .test_en(test_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= src_req[s];
      hold_gen <= gen;
    end

    assign src_hold[s] = hold;
    assign src_hold_gen[s] = hold_gen;
  end

  // a device keeps valid until ready, so an accepted source always hands over
  assert property (@(posedge clk) disable iff (rst) (src_ready & ~src_valid) == '0);

endmodule
