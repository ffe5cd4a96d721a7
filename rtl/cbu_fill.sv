// Fill read master

module cbu_fill (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic core_ready,
  input  logic epoch,

  // reads of ID 0 (tag-bit line) and ID 1 (capability)
  input  logic [1:0] start,
  input  logic [47:4] line_addr,
  input  logic [47:4] cap_addr,
  input  logic line_half,
  output logic [1:0] free,
  output logic [1:0] done,
  output logic error,
  output logic [63:0] line_data,
  output logic [127:0] cap_data,
  output logic old_busy,

  // AXI4 read master
  output logic memfill_arvalid,
  input  logic memfill_arready,
  output logic [47:0] memfill_araddr,
  output logic memfill_arid,
  input  logic memfill_rvalid,
  output logic memfill_rready,
  input  logic [127:0] memfill_rdata,
  input  logic memfill_rid,
  input  logic [1:0] memfill_rresp
);

  logic [1:0] busy;
  logic [1:0] waiting;
  logic [1:0] issue_epoch;
  logic ar_valid;
  logic ar_id;
  logic [47:4] ar_addr;

  // choose the next read for the address channel
  logic [1:0] candidate;
  logic ar_free;
  logic ar_load;
  logic load_id;

  assign candidate = waiting | start;
  assign ar_free = ~ar_valid | memfill_arready;
  assign ar_load = ar_free & (|candidate);
  assign load_id = ~candidate[0];

  // take read data
  logic read_fire;
  logic [1:0] read_hit;

  assign memfill_rready = core_ready;
  assign read_fire = memfill_rvalid & memfill_rready;
  assign read_hit[0] = read_fire & ~memfill_rid;
  assign read_hit[1] = read_fire & memfill_rid;

  // track each ID
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      waiting <= '0;
      done <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        busy[k] <= start[k] | (busy[k] & ~read_hit[k]);
        waiting[k] <= candidate[k] & ~(ar_load & (load_id == k[0]));
      end
      done <= read_hit;
    end
  end

  // record the epoch of each read
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (start[k]) begin
        issue_epoch[k] <= epoch;
      end
    end
  end

  assign free = ~busy;
  assign old_busy = |(busy & (issue_epoch ^ {2{epoch}}));

  // hold the address until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_id <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
      ar_id <= load_id;
    end else if (memfill_arready) begin
      ar_valid <= 1'b0;
    end
  end

  logic address_clk;

  cbu_clock_gate u_address_gate (
    .clk(clk),
    .en(ar_load),
    .test_en(test_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    ar_addr <= load_id ? cap_addr : line_addr;
  end

  assign memfill_arvalid = ar_valid;
  assign memfill_araddr = {ar_addr, 4'b0000};
  assign memfill_arid = ar_id;

  // capture read data
  logic line_clk;
  logic cap_clk;

  cbu_clock_gate u_line_gate (
    .clk(clk),
    .en(read_hit[0]),
    .test_en(test_en),
    .gclk(line_clk)
  );

  cbu_clock_gate u_cap_gate (
    .clk(clk),
    .en(read_hit[1]),
    .test_en(test_en),
    .gclk(cap_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= line_half ? memfill_rdata[127:64] : memfill_rdata[63:0];
  end

  always_ff @(posedge cap_clk) begin
    cap_data <= memfill_rdata;
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      error <= memfill_rresp != 2'b00;
    end
  end

  // check the protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!read_fire || (memfill_rid ? (busy[1] & ~waiting[1]) : (busy[0] & ~waiting[0])));
      assert (((start[0] & busy[0]) | (start[1] & busy[1])) == 1'b0);
    end
  end

endmodule
