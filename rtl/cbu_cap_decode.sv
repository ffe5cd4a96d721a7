// Capability bounds decode

module cbu_cap_decode (
  input  logic [127:0] cap,
  output logic [63:0] base,
  output logic [64:0] top,
  output logic exp_ok,
  output logic sealed,
  output logic perm_load,
  output logic perm_store
);

  logic base_increment;
  logic base_decrement;
  logic top_increment;
  logic top_decrement;

  cbu_decode_prepare u_prepare (
    .address(cap[63:0]),
    .exponent(cap[97:92]),
    .base_bits(cap[77:75]),
    .top_bits(cap[91:89]),
    .base_increment(base_increment),
    .base_decrement(base_decrement),
    .top_increment(top_increment),
    .top_decrement(top_decrement),
    .exp_ok(exp_ok)
  );

  cbu_decode_bounds u_bounds (
    .address(cap[63:0]),
    .exponent(cap[97:92]),
    .base_mantissa(cap[77:64]),
    .top_mantissa(cap[91:78]),
    .base_increment(base_increment),
    .base_decrement(base_decrement),
    .top_increment(top_increment),
    .top_decrement(top_decrement),
    .base(base),
    .top(top)
  );

  // take the flags
  assign sealed = cap[98];
  assign perm_load = cap[99];
  assign perm_store = cap[100];

endmodule
