// Core register file

module cbu_regs
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic core_ready,

  // handshake with the AHB-Lite slave
  input  logic hs_req,
  input  logic hs_write,
  input  logic [11:2] hs_addr,
  input  logic [31:0] hs_wdata,
  output logic hs_ack,
  output logic [31:0] hs_rdata,
  output logic hs_core_ready,
  output logic hs_irq,
  input  logic hs_ahb_alive,

  // sweep
  input  logic sweep_busy,
  input  logic sweep_started,
  input  logic sweep_done,
  input  logic sweep_ignored,
  output logic sweep_start,
  output logic [47:0] sweep_base,
  output logic [48:0] sweep_top,

  // tag-bit table and error log
  output logic [47:4] tag_base,
  input  logic err_valid,
  input  denial_t err_info,
  output logic err_release
);

  // register offsets, word addresses
  localparam logic [11:2] OFFSET_CTRL = 10'h001;
  localparam logic [11:2] OFFSET_STATUS = 10'h002;
  localparam logic [11:2] OFFSET_SWEEP_EPOCH = 10'h003;
  localparam logic [11:2] OFFSET_TAG_BASE_LO = 10'h004;
  localparam logic [11:2] OFFSET_TAG_BASE_HI = 10'h005;
  localparam logic [11:2] OFFSET_SWEEP_BASE_LO = 10'h006;
  localparam logic [11:2] OFFSET_SWEEP_BASE_HI = 10'h007;
  localparam logic [11:2] OFFSET_SWEEP_TOP_LO = 10'h008;
  localparam logic [11:2] OFFSET_SWEEP_TOP_HI = 10'h009;
  localparam logic [11:2] OFFSET_SWEEP_START = 10'h00A;
  localparam logic [11:2] OFFSET_ERR_INFO = 10'h00C;
  localparam logic [11:2] OFFSET_ERR_ADDR_LO = 10'h00D;
  localparam logic [11:2] OFFSET_ERR_ADDR_HI = 10'h00E;
  localparam logic [11:2] OFFSET_ERR_HANDLE_LO = 10'h00F;
  localparam logic [11:2] OFFSET_ERR_HANDLE_HI = 10'h010;
  localparam logic [11:2] OFFSET_ERR_RELEASE = 10'h011;

  // synchronize the request and the slave's reset state
  logic request_seen;
  logic ahb_alive;

  // These two keep tracking through the core reset, so that the core sees the true request level once the reset ends.
  cbu_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(hs_req),
    .q(request_seen)
  );

  cbu_sync u_alive_sync (
    .clk(clk),
    .rst(1'b0),
    .d(hs_ahb_alive),
    .q(ahb_alive)
  );

  // serve each request once
  logic armed;
  logic serve;
  logic access;

  // Serve only after the walk, because the slave decides on ERROR from a late copy of READY.
  assign serve = request_seen & armed & ahb_alive & core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (serve) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= serve;
    end
  end

  // capture the access fields
  logic command_clk;
  logic command_write;
  logic [11:2] command_addr;
  logic [31:0] command_wdata;

  cbu_clock_gate u_command_gate (
    .clk(clk),
    .en(serve),
    .test_en(test_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= hs_write;
    command_addr <= hs_addr;
    command_wdata <= hs_wdata;
  end

  // acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      hs_ack <= 1'b0;
    end else begin
      hs_ack <= (access | hs_ack) & request_seen & ahb_alive;
    end
  end

  // decode the access
  logic write_access;
  logic write_ctrl;
  logic write_status;
  logic write_tag_base_lo;
  logic write_tag_base_hi;
  logic write_sweep_base_lo;
  logic write_sweep_base_hi;
  logic write_sweep_top_lo;
  logic write_sweep_top_hi;

  assign write_access = access & command_write;
  assign write_ctrl = write_access & (command_addr == OFFSET_CTRL);
  assign write_status = write_access & (command_addr == OFFSET_STATUS);
  assign write_tag_base_lo = write_access & (command_addr == OFFSET_TAG_BASE_LO);
  assign write_tag_base_hi = write_access & (command_addr == OFFSET_TAG_BASE_HI);
  assign write_sweep_base_lo = write_access & (command_addr == OFFSET_SWEEP_BASE_LO);
  assign write_sweep_base_hi = write_access & (command_addr == OFFSET_SWEEP_BASE_HI);
  assign write_sweep_top_lo = write_access & (command_addr == OFFSET_SWEEP_TOP_LO);
  assign write_sweep_top_hi = write_access & (command_addr == OFFSET_SWEEP_TOP_HI);

  // control bits
  logic irq_sweep_enable;
  logic irq_error_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_sweep_enable <= 1'b0;
      irq_error_enable <= 1'b0;
    end else if (write_ctrl) begin
      irq_sweep_enable <= command_wdata[0];
      irq_error_enable <= command_wdata[1];
    end
  end

  // sticky sweep status, an event wins over a clear
  logic status_sweep_done;
  logic status_sweep_ignored;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sweep_done <= 1'b0;
    end else if (sweep_done) begin
      status_sweep_done <= 1'b1;
    end else if (write_status & command_wdata[2]) begin
      status_sweep_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sweep_ignored <= 1'b0;
    end else if (sweep_ignored) begin
      status_sweep_ignored <= 1'b1;
    end else if (write_status & command_wdata[3]) begin
      status_sweep_ignored <= 1'b0;
    end
  end

  // count sweep starts
  logic epoch_clk;
  logic [15:0] sweep_epoch;

  cbu_clock_gate u_epoch_gate (
    .clk(clk),
    .en(sweep_started | rst),
    .test_en(test_en),
    .gclk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (rst) begin
      sweep_epoch <= '0;
    end else begin
      sweep_epoch <= sweep_epoch + 16'd1;
    end
  end

  // tag-bit table base
  logic tag_base_lo_clk;
  logic tag_base_hi_clk;
  logic [31:4] tag_base_lo;
  logic [15:0] tag_base_hi;

  cbu_clock_gate u_tag_base_lo_gate (
    .clk(clk),
    .en(write_tag_base_lo | rst),
    .test_en(test_en),
    .gclk(tag_base_lo_clk)
  );

  always_ff @(posedge tag_base_lo_clk) begin
    if (rst) begin
      tag_base_lo <= '0;
    end else begin
      tag_base_lo <= command_wdata[31:4];
    end
  end

  cbu_clock_gate u_tag_base_hi_gate (
    .clk(clk),
    .en(write_tag_base_hi | rst),
    .test_en(test_en),
    .gclk(tag_base_hi_clk)
  );

  always_ff @(posedge tag_base_hi_clk) begin
    if (rst) begin
      tag_base_hi <= '0;
    end else begin
      tag_base_hi <= command_wdata[15:0];
    end
  end

  assign tag_base = {tag_base_hi, tag_base_lo};

  // sweep range base
  logic sweep_base_lo_clk;
  logic sweep_base_hi_clk;
  logic [31:0] sweep_base_lo;
  logic [15:0] sweep_base_hi;

  cbu_clock_gate u_sweep_base_lo_gate (
    .clk(clk),
    .en(write_sweep_base_lo | rst),
    .test_en(test_en),
    .gclk(sweep_base_lo_clk)
  );

  always_ff @(posedge sweep_base_lo_clk) begin
    if (rst) begin
      sweep_base_lo <= '0;
    end else begin
      sweep_base_lo <= command_wdata;
    end
  end

  cbu_clock_gate u_sweep_base_hi_gate (
    .clk(clk),
    .en(write_sweep_base_hi | rst),
    .test_en(test_en),
    .gclk(sweep_base_hi_clk)
  );

  always_ff @(posedge sweep_base_hi_clk) begin
    if (rst) begin
      sweep_base_hi <= '0;
    end else begin
      sweep_base_hi <= command_wdata[15:0];
    end
  end

  assign sweep_base = {sweep_base_hi, sweep_base_lo};

  // sweep range top
  logic sweep_top_lo_clk;
  logic sweep_top_hi_clk;
  logic [31:0] sweep_top_lo;
  logic [16:0] sweep_top_hi;

  cbu_clock_gate u_sweep_top_lo_gate (
    .clk(clk),
    .en(write_sweep_top_lo | rst),
    .test_en(test_en),
    .gclk(sweep_top_lo_clk)
  );

  always_ff @(posedge sweep_top_lo_clk) begin
    if (rst) begin
      sweep_top_lo <= '0;
    end else begin
      sweep_top_lo <= command_wdata;
    end
  end

  cbu_clock_gate u_sweep_top_hi_gate (
    .clk(clk),
    .en(write_sweep_top_hi | rst),
    .test_en(test_en),
    .gclk(sweep_top_hi_clk)
  );

  always_ff @(posedge sweep_top_hi_clk) begin
    if (rst) begin
      sweep_top_hi <= '0;
    end else begin
      sweep_top_hi <= command_wdata[16:0];
    end
  end

  assign sweep_top = {sweep_top_hi, sweep_top_lo};

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_start <= 1'b0;
      err_release <= 1'b0;
    end else begin
      sweep_start <= write_access & (command_addr == OFFSET_SWEEP_START) & command_wdata[0];
      err_release <= write_access & (command_addr == OFFSET_ERR_RELEASE) & command_wdata[0];
    end
  end

  // Read multiplexer. The log fields have no reset, so they read as zero while the log is empty.
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (command_addr)
      OFFSET_CTRL: begin
        read_data[1:0] = {irq_error_enable, irq_sweep_enable};
      end
      OFFSET_STATUS: begin
        read_data[4:0] = {err_valid, status_sweep_ignored, status_sweep_done, sweep_busy, core_ready};
      end
      OFFSET_SWEEP_EPOCH: begin
        read_data[15:0] = sweep_epoch;
      end
      OFFSET_TAG_BASE_LO: begin
        read_data[31:4] = tag_base_lo;
      end
      OFFSET_TAG_BASE_HI: begin
        read_data[15:0] = tag_base_hi;
      end
      OFFSET_SWEEP_BASE_LO: begin
        read_data = sweep_base_lo;
      end
      OFFSET_SWEEP_BASE_HI: begin
        read_data[15:0] = sweep_base_hi;
      end
      OFFSET_SWEEP_TOP_LO: begin
        read_data = sweep_top_lo;
      end
      OFFSET_SWEEP_TOP_HI: begin
        read_data[16:0] = sweep_top_hi;
      end
      OFFSET_ERR_INFO: begin
        if (err_valid) begin
          read_data[12:0] = {err_info.id, err_info.write, err_info.port, err_info.reason, 1'b1};
        end
      end
      OFFSET_ERR_ADDR_LO: begin
        if (err_valid) begin
          read_data = err_info.addr[31:0];
        end
      end
      OFFSET_ERR_ADDR_HI: begin
        if (err_valid) begin
          read_data[15:0] = err_info.addr[47:32];
        end
      end
      OFFSET_ERR_HANDLE_LO: begin
        if (err_valid) begin
          read_data = err_info.handle[31:0];
        end
      end
      OFFSET_ERR_HANDLE_HI: begin
        if (err_valid) begin
          read_data[15:0] = err_info.handle[47:32];
        end
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // read data and status towards the slave
  logic read_clk;

  cbu_clock_gate u_read_gate (
    .clk(clk),
    .en(access),
    .test_en(test_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    hs_rdata <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_core_ready <= 1'b0;
      hs_irq <= 1'b0;
    end else begin
      hs_core_ready <= core_ready;
      hs_irq <= (status_sweep_done & irq_sweep_enable) | (err_valid & irq_error_enable);
    end
  end

endmodule
