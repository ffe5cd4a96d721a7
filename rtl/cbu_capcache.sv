// Capability cache banks

module cbu_capcache
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic epoch,
  input  logic [NUM_BANKS-1:0] s1_valid,
  input  req_t s1_req [NUM_BANKS],
  input  meta_t s1_meta [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] s1_sweep_slot,
  input  logic [NUM_BANKS-1:0] swp_op_valid,
  input  logic [NUM_BANKS-1:0] swp_op_write,
  input  logic [7:0] swp_op_idx [NUM_BANKS],
  output logic [63:0] bank_rd_tag [NUM_BANKS],
  output logic [127:0] bank_rd_data [NUM_BANKS],
  output logic [NUM_BANKS-1:0] swp_wr_valid,
  output logic [7:0] swp_wr_idx [NUM_BANKS],
  output logic walk_done
);

  // clear the tags after reset
  logic [7:0] walk_idx;
  logic walking;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_idx <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_idx <= walk_idx + 8'd1;
      walk_done <= walk_idx == 8'hff;
    end
  end

  assign walking = !walk_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic sweep_op;
    logic other_op;
    logic [7:0] other_idx;
    logic install;
    logic [7:0] addr;
    logic tag_ce;
    logic tag_we;
    logic [63:0] tag_wdata;
    logic data_ce;

    // decode the slot owner
    assign sweep_op = s1_sweep_slot[b] && swp_op_valid[b];
    assign other_op = walking || sweep_op;
    assign other_idx = walking ? walk_idx : swp_op_idx[b];
    assign install = s1_valid[b] && s1_meta[b].replay && s1_meta[b].result == RESULT_VALID
                     && s1_meta[b].result_epoch == epoch;

    // The handle comes late from the steering multiplexer, so it passes a single
    // 2:1 multiplexer whose select comes from registers through a few gates.
    assign addr = other_op ? other_idx : s1_req[b].handle[12:5];

    // drive the tag macro
    assign tag_ce = s1_valid[b] || other_op;
    assign tag_we = install || walking || (sweep_op && swp_op_write[b]);
    assign tag_wdata[63] = !other_op;
    assign tag_wdata[62:35] = '0;
    assign tag_wdata[34:0] = other_op ? 35'd0 : s1_req[b].handle[47:13];

    // drive the data macro
    assign data_ce = s1_valid[b] || (sweep_op && !swp_op_write[b]);

    cbu_sram_256x64 u_tag (
      .clk(clk),
      .ce(tag_ce),
      .we(tag_we),
      .addr(addr),
      .wdata(tag_wdata),
      .rdata(bank_rd_tag[b])
    );

    cbu_sram_256x128 u_data (
      .clk(clk),
      .ce(data_ce),
      .we(install),
      .addr(addr),
      .wdata(s1_req[b].cap),
      .rdata(bank_rd_data[b])
    );

    // mark sweep writes for the lanes
    assign swp_wr_valid[b] = sweep_op && swp_op_write[b];
    assign swp_wr_idx[b] = swp_op_idx[b];

    // allow one owner per bank slot
    a_one_owner: assert property (@(posedge clk) disable iff (rst) !(s1_valid[b] && s1_sweep_slot[b]));
  end

endmodule
