// Capability validator

module cbu_validator
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic epoch,
  input  logic [47:4] tag_base,

  // queue entries
  input  logic need_any,
  input  logic [MISSQ_DEPTH-1:0] need_oldest,
  output logic claim,
  output logic [MISSQ_DEPTH-1:0] entry,
  output logic port_req,
  input  logic port_go,
  input  logic [47:4] port_handle,
  input  logic [127:0] port_cap,
  output logic complete,
  output logic [1:0] complete_result,
  output logic complete_epoch,

  // tag-bit cache
  input  logic notice_fire,
  input  logic [47:10] notice_line,
  output logic [7:0] line_index,
  output logic [29:0] line_tag,
  output logic [5:0] line_bit,
  output logic lookup_valid,
  input  logic lookup_fire,
  input  logic result_valid,
  input  logic result_hit,
  input  logic result_bit,
  output logic install_valid,
  input  logic install_done,

  // fill master
  output logic [1:0] fill_start,
  output logic [47:4] fill_line_addr,
  output logic [47:4] fill_cap_addr,
  output logic fill_half,
  input  logic [1:0] fill_free,
  input  logic [1:0] fill_done,
  input  logic fill_error,
  input  logic [63:0] fill_line,
  input  logic [127:0] fill_cap
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    LOOKUP,
    PROBE,
    RESOLVE
  } step_t;

  step_t step;
  logic [47:4] handle;
  logic check_epoch;
  logic redo;
  logic [1:0] need;
  logic [1:0] pending;
  logic bit_known;
  logic bit_value;
  logic compare_need;
  logic cap_known;
  logic cap_ok;
  logic install_pending;

  // derive the line and read addresses
  assign line_index = handle[17:10];
  assign line_tag = handle[47:18];
  assign line_bit = handle[9:4];
  assign fill_line_addr = tag_base + {7'd0, handle[47:11]};
  assign fill_cap_addr = handle;
  assign fill_half = handle[10];

  // restart on a new epoch or a notice for the line
  logic epoch_changed;
  logic notice_hit;
  logic active;
  logic restart;

  assign epoch_changed = epoch != check_epoch;
  assign notice_hit = notice_fire & (notice_line == handle[47:10]);
  assign active = (step == PROBE) | (step == RESOLVE);
  assign restart = active & (epoch_changed | notice_hit);

  // match the returning reads
  logic line_bit_value;
  logic line_arrived;
  logic cap_arrived;
  logic compare_go;

  assign line_bit_value = fill_line[handle[9:4]];
  assign line_arrived = fill_done[0] & pending[0];
  assign cap_arrived = fill_done[1] & pending[1];
  assign compare_go = port_go & compare_need;

  // decide once the tag bit, and for a set bit the copy, are known
  logic finish;

  assign finish = (step == RESOLVE) & ~restart & bit_known & (~bit_value | cap_known);

  assign claim = (step == IDLE) & need_any & ~install_pending;
  assign port_req = ((step == COPY) | compare_need) & ~port_go;
  assign lookup_valid = step == LOOKUP;
  assign complete = finish;
  assign complete_result = (bit_value & cap_ok) ? RESULT_VALID : RESULT_INVALID;
  assign complete_epoch = check_epoch;
  assign fill_start = (step == RESOLVE) & ~restart & ~finish ? need & fill_free : 2'b00;

  // step through the validation
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      entry <= '0;
      check_epoch <= 1'b0;
      redo <= 1'b0;
      need <= 2'b00;
      pending <= 2'b00;
      bit_known <= 1'b0;
      bit_value <= 1'b0;
      compare_need <= 1'b0;
      cap_known <= 1'b0;
      cap_ok <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (claim) begin
            entry <= need_oldest;
            step <= COPY;
          end
        end

        COPY: begin
          if (port_go) begin
            step <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (lookup_fire) begin
            check_epoch <= epoch;
            redo <= 1'b0;
            step <= PROBE;
          end
        end

        PROBE: begin
          if (restart) begin
            redo <= 1'b1;
          end
          if (result_valid) begin
            if (redo | restart) begin
              step <= LOOKUP;
            end else begin
              bit_known <= result_hit;
              bit_value <= result_bit;
              need <= {~result_hit | result_bit, ~result_hit};
              step <= RESOLVE;
            end
          end
        end

        RESOLVE: begin
          if (restart | finish) begin
            need <= 2'b00;
            pending <= 2'b00;
            bit_known <= 1'b0;
            compare_need <= 1'b0;
            cap_known <= 1'b0;
            step <= restart ? LOOKUP : IDLE;
          end else begin
            need <= need & ~fill_start;
            pending <= (pending | fill_start) & ~{cap_arrived, line_arrived};
            if (line_arrived) begin
              bit_known <= 1'b1;
              bit_value <= ~fill_error & line_bit_value;
            end
            if (cap_arrived) begin
              compare_need <= ~fill_error;
              cap_known <= fill_error;
              cap_ok <= 1'b0;
            end
            if (compare_go) begin
              compare_need <= 1'b0;
              cap_known <= 1'b1;
              cap_ok <= port_cap == fill_cap;
            end
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // copy the handle from the entry
  logic handle_clk;

  cbu_clock_gate u_handle_gate (
    .clk(clk),
    .en((step == COPY) & port_go),
    .test_en(test_en),
    .gclk(handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    handle <= port_handle;
  end

  // Install the filled line unless the epoch changed or a notice dropped it since the fill.
  always_ff @(posedge clk) begin
    if (rst) begin
      install_pending <= 1'b0;
    end else if (install_done | notice_hit | epoch_changed) begin
      install_pending <= 1'b0;
    end else if ((step == RESOLVE) & line_arrived & ~fill_error) begin
      install_pending <= 1'b1;
    end
  end

  assign install_valid = install_pending & ~epoch_changed;

  // check that the data stays put
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(install_pending & fill_done[0]));
      assert (!(compare_need & fill_done[1]));
    end
  end

endmodule
