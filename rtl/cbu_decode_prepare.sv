// Bounds decode corrections

module cbu_decode_prepare (
  input  logic [63:0] address,
  input  logic [5:0] exponent,
  input  logic [2:0] base_bits,
  input  logic [2:0] top_bits,
  output logic base_increment,
  output logic base_decrement,
  output logic top_increment,
  output logic top_decrement,
  output logic exp_ok
);

  logic [2:0] address_bits;
  logic [2:0] representable;
  logic address_below;
  logic base_below;
  logic top_below;

  // pick the three address bits below a_top
  assign address_bits = 3'(address >> (7'(exponent) + 7'd11));

  // compare against the representable edge
  assign representable = base_bits - 3'd1;
  assign address_below = address_bits < representable;
  assign base_below = base_bits < representable;
  assign top_below = top_bits < representable;

  // correct a_top by one either way
  assign base_increment = base_below & ~address_below;
  assign base_decrement = ~base_below & address_below;
  assign top_increment = top_below & ~address_below;
  assign top_decrement = ~top_below & address_below;

  // check the exponent range
  assign exp_ok = exponent <= 6'd50;

endmodule
