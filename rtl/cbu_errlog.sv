// Error log

module cbu_errlog
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [NUM_BANKS-1:0] e_valid,
  input  memreq_t e_req [NUM_BANKS],
  input  denial_t e_denial [NUM_BANKS],
  input  logic release_log,
  output logic log_valid,
  output denial_t log_info
);

  // denials of this cycle
  logic [NUM_BANKS-1:0] deny;
  logic denied;
  logic capture;

  assign deny[0] = e_valid[0] & e_req[0].verdict[3];
  assign deny[1] = e_valid[1] & e_req[1].verdict[3];
  assign denied = deny[0] | deny[1];
  assign capture = denied & ~log_valid;

  // hold the first denial
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
    end else if (capture) begin
      log_valid <= 1'b1;
    end else if (release_log) begin
      log_valid <= 1'b0;
    end
  end

  // captured fields
  logic info_clk;

  cbu_clock_gate u_info_gate (
    .clk(clk),
    .en(capture),
    .test_en(test_en),
    .gclk(info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (deny[0]) begin
      log_info <= e_denial[0];
    end else begin
      log_info <= e_denial[1];
    end
  end

endmodule
