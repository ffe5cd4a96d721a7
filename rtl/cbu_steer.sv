// Payload steering

module cbu_steer
  import cbu_pkg::*;
(
  input  req_t src_hold [NUM_SOURCES],
  input  logic [NUM_SOURCES-1:0] src_hold_gen,
  input  logic [NUM_SOURCES-1:0] s1_sel [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] s1_replay_sel,
  input  req_t rp_req,
  input  meta_t rp_meta,
  output logic [NUM_BANKS-1:0] s1_valid,
  output req_t s1_req [NUM_BANKS],
  output meta_t s1_meta [NUM_BANKS]
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    req_t payload;
    logic [2:0] source;
    logic hold_gen;

    // select one source register or the replay
    always_comb begin
      payload = '0;
      source = '0;
      hold_gen = 1'b0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (s1_sel[b][s]) begin
          payload = payload | src_hold[s];
          source = source | 3'(s);
          hold_gen = hold_gen | src_hold_gen[s];
        end
      end
      if (s1_replay_sel[b]) begin
        payload = payload | rp_req;
      end
    end

    // build the meta of a device request or take the replay's
    always_comb begin
      s1_meta[b] = '0;
      s1_meta[b].src = source;
      s1_meta[b].gen = hold_gen;
      if (s1_replay_sel[b]) begin
        s1_meta[b] = rp_meta;
        s1_meta[b].replay = 1'b1;
      end
    end

    assign s1_valid[b] = (|s1_sel[b]) | s1_replay_sel[b];
    assign s1_req[b] = payload;
  end

endmodule
