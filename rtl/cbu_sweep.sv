// Revocation sweep

module cbu_sweep
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic sweep_start,
  input  logic [47:0] reg_sweep_base,
  input  logic [48:0] reg_sweep_top,
  input  logic [NUM_BANKS-1:0] s1_sweep_slot,
  output logic [NUM_BANKS-1:0] sweep_req,
  output logic [NUM_BANKS-1:0] swp_op_valid,
  output logic [NUM_BANKS-1:0] swp_op_write,
  output logic [7:0] swp_op_idx [NUM_BANKS],
  input  logic [63:0] bank_rd_tag [NUM_BANKS],
  input  logic [127:0] bank_rd_data [NUM_BANKS],
  output logic tflush_req,
  output logic [7:0] tflush_idx,
  input  logic tflush_ack,
  input  logic [NUM_BANKS-1:0] lane_old_gen,
  input  logic mq_old_gen,
  input  logic eg_old_gen,
  input  logic fill_old_busy,
  input  logic trk_marked_live,
  output logic epoch,
  output logic gen,
  output logic busy,
  output logic started,
  output logic done,
  output logic ignored,
  output logic [47:0] range_base,
  output logic [48:0] range_top
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WALK,
    PHASE_SETTLE,
    PHASE_DRAIN
  } phase_t;

  phase_t phase;
  logic accept;
  logic [NUM_BANKS-1:0] bank_done;
  logic walk_end;
  logic drained;

  assign busy = phase != PHASE_IDLE;
  assign accept = sweep_start && !busy;

  // capture the range at the start
  logic range_clk;

  cbu_clock_gate u_range_gate (
    .clk(clk),
    .en(accept),
    .test_en(test_en),
    .gclk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_base <= reg_sweep_base;
    range_top <= reg_sweep_top;
  end

  // present the operations of both banks
  logic [8:0] next_idx [NUM_BANKS];
  logic [7:0] check_idx [NUM_BANKS];
  logic [NUM_BANKS-1:0] write_pending;
  logic [NUM_BANKS-1:0] read_ok;
  logic [NUM_BANKS-1:0] execute;
  logic [NUM_BANKS-1:0] read_exec;
  logic turn;
  logic revoke;
  logic returned;
  logic returned_bank;
  logic captured;
  logic captured_bank;
  logic decoded;
  logic decoded_bank;
  logic decoded_live;
  logic entry_live;
  logic [97:11] entry_cap;

  // The two banks take turns to read, because one capture register and one
  // decoder serve both. Writes need no turn.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign read_ok[b] = !next_idx[b][8] && !write_pending[b]
                        && (turn == 1'(b) || next_idx[1-b][8] || write_pending[1-b]);
    assign swp_op_valid[b] = write_pending[b] || read_ok[b];
    assign swp_op_write[b] = write_pending[b];
    assign swp_op_idx[b] = next_idx[b][7:0];
    assign sweep_req[b] = write_pending[b] || read_ok[b];

    assign execute[b] = s1_sweep_slot[b] && (write_pending[b] || read_ok[b]);
    assign read_exec[b] = s1_sweep_slot[b] && read_ok[b];

    // An overlapping entry gets its zero tag before the walk goes on. Reads in
    // flight are then dropped and issued again from the oldest unchecked index.
    always_ff @(posedge clk) begin
      if (rst) begin
        next_idx[b] <= 9'h100;
        write_pending[b] <= 1'b0;
      end else if (accept) begin
        next_idx[b] <= '0;
        write_pending[b] <= 1'b0;
      end else if (revoke && decoded_bank == 1'(b)) begin
        next_idx[b] <= {1'b0, check_idx[b]};
        write_pending[b] <= 1'b1;
      end else if (revoke && !write_pending[b]) begin
        next_idx[b] <= {1'b0, check_idx[b]};
      end else if (execute[b]) begin
        next_idx[b] <= next_idx[b] + 9'd1;
        write_pending[b] <= 1'b0;
      end
    end

    // track the index at the compare
    always_ff @(posedge clk) begin
      if (rst || accept) begin
        check_idx[b] <= '0;
      end else if (decoded && decoded_bank == 1'(b)) begin
        check_idx[b] <= check_idx[b] + 8'd1;
      end
    end

    assign bank_done[b] = next_idx[b][8];
  end

  // pass the turn on
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (|read_exec) begin
      turn <= !read_exec[1];
    end
  end

  // advance the pipeline flags
  always_ff @(posedge clk) begin
    if (rst || revoke) begin
      returned <= 1'b0;
      captured <= 1'b0;
      decoded <= 1'b0;
      decoded_live <= 1'b0;
    end else begin
      returned <= |read_exec;
      captured <= returned;
      decoded <= captured;
      decoded_live <= captured && entry_live;
    end
  end

  always_ff @(posedge clk) begin
    returned_bank <= read_exec[1];
    captured_bank <= returned_bank;
    decoded_bank <= captured_bank;
  end

  // Address bits below 11 never reach the bounds for an exponent of 50 or less,
  // and the permissions and seal are not needed, so they are not kept.
  logic capture_clk;

  cbu_clock_gate u_capture_gate (
    .clk(clk),
    .en(returned),
    .test_en(test_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry_live <= bank_rd_tag[returned_bank][63];
    entry_cap <= bank_rd_data[returned_bank][97:11];
  end

  // decode the bounds
  logic [63:0] base;
  logic [64:0] top;
  logic [63:0] base_q;
  logic [64:0] top_q;
  logic bounds_clk;

  cbu_cap_decode u_decode (
    .cap({30'd0, entry_cap, 11'd0}),
    .base(base),
    .top(top),
    .exp_ok(),
    .sealed(),
    .perm_load(),
    .perm_store()
  );

  cbu_clock_gate u_bounds_gate (
    .clk(clk),
    .en(captured && entry_live),
    .test_en(test_en),
    .gclk(bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    base_q <= base;
    top_q <= top;
  end

  // compare with the range
  assign revoke = decoded_live
                  && {1'b0, base_q} < {16'd0, range_top}
                  && {17'd0, range_base} < top_q;

  // allow one capture a cycle
  a_one_read: assert property (@(posedge clk) disable iff (rst) !(&read_ok));

  // flush the tag-bit cache
  logic tflush_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tflush_active <= 1'b0;
      tflush_idx <= '0;
    end else if (accept) begin
      tflush_active <= 1'b1;
      tflush_idx <= '0;
    end else if (tflush_active && tflush_ack) begin
      tflush_active <= tflush_idx != 8'hff;
      tflush_idx <= tflush_idx + 8'd1;
    end
  end

  assign tflush_req = tflush_active;

  // sequence the sweep
  assign walk_end = &bank_done && !returned && !captured && !decoded && !tflush_active;
  assign drained = !(|lane_old_gen) && !mq_old_gen && !eg_old_gen && !fill_old_busy
                   && !trk_marked_live;

  // The drain check skips the first cycle after the toggle, because a unit may
  // register its old-generation flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      epoch <= 1'b0;
      gen <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (sweep_start) begin
            phase <= PHASE_WALK;
            epoch <= !epoch;
          end
        end
        PHASE_WALK: begin
          if (walk_end) begin
            phase <= PHASE_SETTLE;
            gen <= !gen;
          end
        end
        PHASE_SETTLE: begin
          phase <= PHASE_DRAIN;
        end
        default: begin
          if (drained) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // pulse the events
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      ignored <= 1'b0;
      done <= 1'b0;
    end else begin
      started <= accept;
      ignored <= sweep_start && busy;
      done <= phase == PHASE_DRAIN && drained;
    end
  end

endmodule
