// Burst byte range

module cbu_burst_range (
  input  logic [47:0] addr,
  input  logic [7:0] len,
  input  logic [2:0] size,
  input  logic [1:0] burst,
  output logic [47:0] lo,
  output logic [48:0] hi,
  output logic legal
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] BURST_RESERVED = 2'd3;

  logic [6:0] beat_mask;
  logic [14:0] burst_mask;
  logic [14:0] clear_mask;
  logic [14:0] span_mask;
  logic [47:0] start;
  logic length_ok;

  // form the beat and whole-burst offset masks
  assign beat_mask = ~(7'h7f << size);
  assign burst_mask = (15'(len) << size) | 15'(beat_mask);

  // A WRAP block starts at its own boundary, the others at the aligned address.
  assign clear_mask = (burst == BURST_WRAP) ? burst_mask : 15'(beat_mask);
  assign start = addr & ~48'(clear_mask);
  assign lo = (burst == BURST_WRAP) ? start : addr;

  // add n * w as its mask plus a carry in
  assign span_mask = (burst == BURST_FIXED) ? 15'(beat_mask) : burst_mask;
  assign hi = 49'(start) + 49'(span_mask) + 49'd1;

  // check the burst type, wrap length and wrap alignment
  assign length_ok = (len == 8'd1) | (len == 8'd3) | (len == 8'd7) | (len == 8'd15);

  always_comb begin
    if (burst == BURST_RESERVED) begin
      legal = 1'b0;
    end else if (burst == BURST_WRAP) begin
      legal = length_ok & ((addr[6:0] & beat_mask) == 7'd0);
    end else begin
      legal = 1'b1;
    end
  end

endmodule
