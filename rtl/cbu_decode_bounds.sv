// Bounds decode, base and top

module cbu_decode_bounds (
  input  logic [63:0] address,
  input  logic [5:0] exponent,
  input  logic [13:0] base_mantissa,
  input  logic [13:0] top_mantissa,
  input  logic base_increment,
  input  logic base_decrement,
  input  logic top_increment,
  input  logic top_decrement,
  output logic [63:0] base,
  output logic [64:0] top
);

  logic [64:0] mask;
  logic [64:0] kept;
  logic [64:0] increment;
  logic [64:0] decrement;
  logic [63:0] base_upper;
  logic [64:0] top_upper;
  logic [63:0] base_lower;
  logic [64:0] top_lower;

  // mark the bits at and above E + 14
  always_comb begin
    mask = '0;
    for (int i = 14; i <= 64; i++) begin
      mask[i] = exponent <= 6'(i - 14);
    end
  end

  // keep a_top in place
  assign kept = {1'b0, address} & mask;

  // Fill the bits below E + 14 with ones, so that adding one carries into a_top.
  assign increment = ({1'b0, address} | ~mask) + 65'd1;

  // The borrow runs through the cleared low bits into a_top.
  assign decrement = (kept - 65'd1) & mask;

  // select the corrected upper bits
  always_comb begin
    if (base_increment) begin
      base_upper = increment[63:0];
    end else if (base_decrement) begin
      base_upper = decrement[63:0];
    end else begin
      base_upper = kept[63:0];
    end
  end

  always_comb begin
    if (top_increment) begin
      top_upper = increment;
    end else if (top_decrement) begin
      top_upper = decrement;
    end else begin
      top_upper = kept;
    end
  end

  // place the mantissas below the upper bits
  assign base_lower = 64'(base_mantissa) << exponent;
  assign top_lower = 65'(top_mantissa) << exponent;

  assign base = base_upper | base_lower;
  assign top = top_upper | top_lower;

endmodule
