// Check lane

module cbu_lane
  import cbu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic epoch,
  input  logic gen,
  input  logic s1_valid,
  input  req_t s1_req,
  input  meta_t s1_meta,
  input  logic [63:0] rd_tag,
  input  logic [127:0] rd_data,
  input  logic swp_wr_valid,
  input  logic [7:0] swp_wr_idx,
  output logic [2:0] dq_src,
  output logic [5:0] dq_id,
  input  logic dq_dep,
  output logic c_valid,
  output logic [2:0] c_kind,
  output meta_t c_meta,
  output req_t c_req,
  output logic e_valid,
  output logic [2:0] e_src,
  output logic e_gen,
  output memreq_t e_req,
  output burst_t e_burst,
  output denial_t e_denial,
  output logic old_gen
);

  localparam logic [48:0] ADDRESS_LIMIT = 49'h1_0000_0000_0000;

  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s4_check;

  // advance the stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_check;
      s6_valid <= s5_valid;
    end
  end

  // S2 read
  logic s2_clk;
  req_t s2_req;
  meta_t s2_meta;
  logic s2_epoch;
  logic s2_swept;

  cbu_clock_gate u_s2_gate (
    .clk(clk),
    .en(s1_valid),
    .test_en(test_en),
    .gclk(s2_clk)
  );

  // The epoch is taken in the read cycle, so a sweep start after the read makes the lookup stale.
  always_ff @(posedge s2_clk) begin
    s2_req <= s1_req;
    s2_meta <= s1_meta;
    s2_epoch <= epoch;
  end

  assign s2_swept = swp_wr_valid & (swp_wr_idx == s2_req.handle[12:5]);

  // S3 compare
  logic s3_clk;
  req_t s3_req;
  meta_t s3_meta;
  logic s3_epoch;
  logic s3_hazard;
  logic s3_tag_valid;
  logic [34:0] s3_tag;
  logic [127:0] s3_data;
  logic s3_swept;
  logic s3_match;
  logic s3_base_increment;
  logic s3_base_decrement;
  logic s3_top_increment;
  logic s3_top_decrement;
  logic s3_exp_ok;

  cbu_clock_gate u_s3_gate (
    .clk(clk),
    .en(s2_valid),
    .test_en(test_en),
    .gclk(s3_clk)
  );

  // register the payload and the macro outputs
  always_ff @(posedge s3_clk) begin
    s3_req <= s2_req;
    s3_meta <= s2_meta;
    s3_epoch <= s2_epoch;
    s3_hazard <= s2_swept;
    s3_tag_valid <= rd_tag[63];
    s3_tag <= rd_tag[34:0];
    s3_data <= rd_data;
  end

  assign s3_swept = swp_wr_valid & (swp_wr_idx == s3_req.handle[12:5]);

  // compare tag and data
  assign s3_match = s3_tag_valid & (s3_tag == s3_req.handle[47:13]) & (s3_data == s3_req.cap);

  // query the miss queue
  assign dq_src = s3_meta.src;
  assign dq_id = s3_req.id;

  // start the bounds decode
  cbu_decode_prepare u_prepare (
    .address(s3_req.cap[63:0]),
    .exponent(s3_req.cap[97:92]),
    .base_bits(s3_req.cap[77:75]),
    .top_bits(s3_req.cap[91:89]),
    .base_increment(s3_base_increment),
    .base_decrement(s3_base_decrement),
    .top_increment(s3_top_increment),
    .top_decrement(s3_top_decrement),
    .exp_ok(s3_exp_ok)
  );

  // S4 commit
  logic s4_clk;
  req_t s4_req;
  meta_t s4_meta;
  logic s4_epoch;
  logic s4_hazard;
  logic s4_match;
  logic s4_dep;
  logic s4_base_increment;
  logic s4_base_decrement;
  logic s4_top_increment;
  logic s4_top_decrement;
  logic s4_exp_ok;
  logic s4_hit;
  logic s4_current;
  logic [63:0] s4_base;
  logic [64:0] s4_top;
  logic [48:0] s4_base_limited;
  logic [48:0] s4_top_limited;
  logic [47:0] s4_lo;
  logic [48:0] s4_hi;
  logic s4_legal;
  logic s4_perm_ok;
  logic [2:0] s4_reason;

  cbu_clock_gate u_s4_gate (
    .clk(clk),
    .en(s3_valid),
    .test_en(test_en),
    .gclk(s4_clk)
  );

  // register the payload and the first decode terms
  always_ff @(posedge s4_clk) begin
    s4_req <= s3_req;
    s4_meta <= s3_meta;
    s4_epoch <= s3_epoch;
    s4_hazard <= s3_hazard | s3_swept;
    s4_match <= s3_match;
    s4_dep <= dq_dep;
    s4_base_increment <= s3_base_increment;
    s4_base_decrement <= s3_base_decrement;
    s4_top_increment <= s3_top_increment;
    s4_top_decrement <= s3_top_decrement;
    s4_exp_ok <= s3_exp_ok;
  end

  // A sweep write in the commit cycle itself is not compared, so such a lookup still hits.
  assign s4_hit = s4_match & ~s4_hazard & (s4_epoch == epoch);
  assign s4_current = s4_meta.result_epoch == epoch;

  always_comb begin
    if (s4_meta.replay) begin
      c_kind = s4_current ? COMMIT_REPLAY_DONE : COMMIT_REPLAY_BOUNCE;
    end else if (!s4_hit) begin
      c_kind = COMMIT_ENQ_MISS;
    end else if (s4_dep) begin
      c_kind = COMMIT_ENQ_READY;
    end else begin
      c_kind = COMMIT_HIT;
    end
  end

  assign s4_check = s4_valid & (s4_meta.replay ? s4_current : (s4_hit & ~s4_dep));

  // report the commit
  assign c_valid = s4_valid;
  assign c_req = s4_req;

  always_comb begin
    c_meta = s4_meta;
    if (!s4_meta.replay & s4_hit) begin
      c_meta.result = RESULT_HIT;
      c_meta.result_epoch = s4_epoch;
    end
  end

  // finish the bounds decode
  cbu_decode_bounds u_bounds (
    .address(s4_req.cap[63:0]),
    .exponent(s4_req.cap[97:92]),
    .base_mantissa(s4_req.cap[77:64]),
    .top_mantissa(s4_req.cap[91:78]),
    .base_increment(s4_base_increment),
    .base_decrement(s4_base_decrement),
    .top_increment(s4_top_increment),
    .top_decrement(s4_top_decrement),
    .base(s4_base),
    .top(s4_top)
  );

  // The base saturates at 2^48 and the top at 2^49 - 1, which keeps every bounds compare exact.
  assign s4_base_limited = (s4_base[63:48] != 16'd0) ? ADDRESS_LIMIT : 49'(s4_base[47:0]);
  assign s4_top_limited = (s4_top[64:49] != 16'd0) ? '1 : s4_top[48:0];

  // find the burst byte range
  cbu_burst_range u_range (
    .addr(s4_req.addr),
    .len(s4_req.len),
    .size(s4_req.size),
    .burst(s4_req.burst),
    .lo(s4_lo),
    .hi(s4_hi),
    .legal(s4_legal)
  );

  // rank every reason but the bounds
  assign s4_perm_ok = s4_meta.src[0] ? s4_req.cap[100] : s4_req.cap[99];

  always_comb begin
    if (s4_meta.replay & (s4_meta.result == RESULT_INVALID)) begin
      s4_reason = REASON_TAG;
    end else if (!s4_exp_ok || s4_req.handle[3:0] != 4'd0) begin
      s4_reason = REASON_FORMAT;
    end else if (!s4_legal) begin
      s4_reason = REASON_BURST;
    end else if (s4_req.cap[98]) begin
      s4_reason = REASON_SEALED;
    end else if (!s4_perm_ok) begin
      s4_reason = REASON_PERM;
    end else begin
      s4_reason = REASON_NONE;
    end
  end

  // S5 check
  logic s5_clk;
  memreq_t s5_request;
  logic [47:0] s5_handle;
  logic [2:0] s5_src;
  logic s5_gen;
  logic [48:0] s5_base;
  logic [48:0] s5_top;
  logic [47:0] s5_lo;
  logic [48:0] s5_hi;
  logic s5_within;
  memreq_t s5_outgoing;
  logic [48:0] s5_top_clipped;

  cbu_clock_gate u_s5_gate (
    .clk(clk),
    .en(s4_check),
    .test_en(test_en),
    .gclk(s5_clk)
  );

  // carry the fields that leave the lane
  always_ff @(posedge s5_clk) begin
    s5_request.addr <= s4_req.addr;
    s5_request.id <= s4_req.id;
    s5_request.len <= s4_req.len;
    s5_request.size <= s4_req.size;
    s5_request.burst <= s4_req.burst;
    s5_request.lock <= s4_req.lock;
    s5_request.cache <= s4_req.cache;
    s5_request.prot <= s4_req.prot;
    s5_request.qos <= s4_req.qos;
    s5_request.verdict <= {s4_reason != REASON_NONE, s4_reason};
    s5_handle <= s4_req.handle;
    s5_src <= s4_meta.src;
    s5_gen <= s4_meta.gen;
    s5_base <= s4_base_limited;
    s5_top <= s4_top_limited;
    s5_lo <= s4_lo;
    s5_hi <= s4_hi;
  end

  // compare the burst with the bounds
  assign s5_within = (s5_base <= 49'(s5_lo)) & (s5_hi <= s5_top);

  always_comb begin
    s5_outgoing = s5_request;
    if (!s5_request.verdict[3] & !s5_within) begin
      s5_outgoing.verdict = {1'b1, REASON_BOUNDS};
    end
  end

  // clip the bounds for the tracker
  assign s5_top_clipped = s5_top[48] ? ADDRESS_LIMIT : s5_top;

  // S6 egress
  logic s6_clk;
  memreq_t s6_request;
  logic [47:0] s6_handle;
  logic [2:0] s6_src;
  logic s6_gen;
  logic [48:0] s6_base;
  logic [48:0] s6_top;

  cbu_clock_gate u_s6_gate (
    .clk(clk),
    .en(s5_valid),
    .test_en(test_en),
    .gclk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_request <= s5_outgoing;
    s6_handle <= s5_handle;
    s6_src <= s5_src;
    s6_gen <= s5_gen;
    s6_base <= s5_base;
    s6_top <= s5_top_clipped;
  end

  // hand the request to egress, tracker and error log
  assign e_valid = s6_valid;
  assign e_src = s6_src;
  assign e_gen = s6_gen;
  assign e_req = s6_request;

  assign e_burst.port = s6_src[2:1];
  assign e_burst.write = s6_src[0];
  assign e_burst.id = s6_request.id;
  assign e_burst.base = s6_base;
  assign e_burst.top = s6_top;

  assign e_denial.reason = s6_request.verdict[2:0];
  assign e_denial.port = s6_src[2:1];
  assign e_denial.write = s6_src[0];
  assign e_denial.id = s6_request.id;
  assign e_denial.addr = s6_request.addr;
  assign e_denial.handle = s6_handle;

  // flag requests admitted before the last generation change
  assign old_gen = (s1_valid & (s1_meta.gen != gen))
                 | (s2_valid & (s2_meta.gen != gen))
                 | (s3_valid & (s3_meta.gen != gen))
                 | (s4_valid & (s4_meta.gen != gen))
                 | (s5_valid & (s5_gen != gen))
                 | (s6_valid & (s6_gen != gen));

  // check that the lane sees only its own bank
  assert property (@(posedge clk) rst || !s2_valid || s2_req.handle[4] == 1'(BANK));

endmodule
