// AHB-Lite register slave

module cbu_ahb (
  input  logic hclk,
  input  logic hrst,
  input  logic test_en,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic ahb_irq,

  // handshake with the core registers
  output logic hs_req,
  output logic hs_write,
  output logic [11:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic hs_core_ready,
  input  logic hs_irq,
  output logic hs_ahb_alive
);

  localparam logic [31:0] ID_VALUE = 32'h43420100;

  // synchronize the core's outputs
  logic ack_seen;
  logic core_ready;

  // These two keep tracking through the slave's own reset, so that the first access after it sees the true core state.
  cbu_sync u_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(hs_ack),
    .q(ack_seen)
  );

  cbu_sync u_ready_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(hs_core_ready),
    .q(core_ready)
  );

  cbu_sync u_irq_sync (
    .clk(hclk),
    .rst(hrst),
    .d(hs_irq),
    .q(ahb_irq)
  );

  // classify the address phase
  logic accept;
  logic bad_access;
  logic id_access;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign id_access = ahb_haddr[11:2] == 10'd0;

  // The registered response is the state: {hreadyout, hresp} is 10 idle, 00 waiting for the core, 01 and 11 the two error cycles.
  logic waiting;
  logic done;
  logic drop;
  logic staged;
  logic start_core;
  logic load_id;

  assign waiting = ~ahb_hreadyout & ~ahb_hresp;
  assign done = waiting & hs_req & ack_seen;
  assign drop = waiting & ~done & ~core_ready;
  assign start_core = ahb_hreadyout & accept & ~bad_access & ~id_access & core_ready;
  assign load_id = ahb_hreadyout & accept & ~bad_access & id_access;

  // response
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= ahb_hresp | done;
      ahb_hresp <= ahb_hresp | drop;
    end else begin
      ahb_hreadyout <= ~accept | (~bad_access & id_access);
      ahb_hresp <= accept & (bad_access | (~id_access & ~core_ready));
    end
  end

  // read data
  logic read_clk;

  cbu_clock_gate u_read_gate (
    .clk(hclk),
    .en(load_id | done),
    .test_en(test_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ahb_hreadyout) begin
      ahb_hrdata <= ID_VALUE;
    end else begin
      ahb_hrdata <= hs_rdata;
    end
  end

  // Access fields never load in reset, because the core may still take a request that was raised just before it.
  always_ff @(posedge hclk) begin
    if (!hrst && start_core) begin
      hs_addr <= ahb_haddr[11:2];
      hs_write <= ahb_hwrite;
    end
  end

  // capture write data in the first data-phase cycle
  logic capture_wdata;
  logic wdata_clk;

  assign capture_wdata = waiting & ~staged & ~hrst;

  cbu_clock_gate u_wdata_gate (
    .clk(hclk),
    .en(capture_wdata),
    .test_en(test_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    hs_wdata <= ahb_hwdata;
  end

  // fields are in place once staged
  always_ff @(posedge hclk) begin
    if (hrst) begin
      staged <= 1'b0;
    end else if (start_core) begin
      staged <= ~ahb_hwrite;
    end else if (waiting) begin
      staged <= 1'b1;
    end
  end

  // raise the request after the last acknowledge has fallen
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hs_req <= 1'b0;
    end else if (done || drop) begin
      hs_req <= 1'b0;
    end else if (waiting && staged && !ack_seen) begin
      hs_req <= 1'b1;
    end
  end

  // tell the core that the slave is out of reset
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hs_ahb_alive <= 1'b0;
    end else begin
      hs_ahb_alive <= 1'b1;
    end
  end

endmodule
