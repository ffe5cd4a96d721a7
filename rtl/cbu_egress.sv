// Memory-side channel queues

module cbu_egress
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic gen,
  input  logic [NUM_BANKS-1:0] e_valid,
  input  logic [2:0] e_src [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] e_gen,
  input  memreq_t e_req [NUM_BANKS],
  output logic [NUM_SOURCES-1:0] out_valid,
  input  logic [NUM_SOURCES-1:0] out_ready,
  output memreq_t out_req [NUM_SOURCES],
  output logic [NUM_SOURCES-1:0] release_src,
  output logic old_gen
);

  // the output register is the first of the channel's places
  localparam int QUEUE_DEPTH = EGRESS_DEPTH - 1;

  logic [NUM_SOURCES-1:0] channel_old;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_channel
    logic [NUM_BANKS-1:0] lane_hit;
    logic write;
    memreq_t write_req;
    logic write_gen;
    logic head_valid;
    memreq_t head_req;
    logic head_gen;
    logic head_clk;
    logic pop;
    logic head_free;
    logic queue_empty;
    logic head_load;
    logic queue_push;
    logic queue_pop;
    logic [QUEUE_DEPTH-1:0] slot_valid;
    memreq_t slot_req [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] slot_gen;
    logic [QUEUE_DEPTH-1:0] read_ptr;
    logic [QUEUE_DEPTH-1:0] write_ptr;
    memreq_t oldest_req;
    logic oldest_gen;

    // take the lane that targets this channel
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_hit[b] = e_valid[b] & (e_src[b] == 3'(s));
      end
    end

    assign write = |lane_hit;
    assign write_req = lane_hit[0] ? e_req[0] : e_req[1];
    assign write_gen = lane_hit[0] ? e_gen[0] : e_gen[1];

    // move the head on a handshake
    assign pop = head_valid & out_ready[s];
    assign head_free = ~head_valid | pop;
    assign queue_empty = ~|slot_valid;
    assign head_load = head_free & (~queue_empty | write);
    assign queue_push = write & ~(head_free & queue_empty);
    assign queue_pop = head_free & ~queue_empty;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= head_load | (head_valid & ~pop);
      end
    end

    cbu_clock_gate u_head_gate (
      .clk(clk),
      .en(head_load),
      .test_en(test_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (queue_empty) begin
        head_req <= write_req;
        head_gen <= write_gen;
      end else begin
        head_req <= oldest_req;
        head_gen <= oldest_gen;
      end
    end

    // queue behind the head, one-hot pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid <= '0;
        read_ptr <= QUEUE_DEPTH'(1);
        write_ptr <= QUEUE_DEPTH'(1);
      end else begin
        slot_valid <= (slot_valid & ~(read_ptr & {QUEUE_DEPTH{queue_pop}})) | (write_ptr & {QUEUE_DEPTH{queue_push}});
        if (queue_push) begin
          write_ptr <= {write_ptr[QUEUE_DEPTH-2:0], write_ptr[QUEUE_DEPTH-1]};
        end
        if (queue_pop) begin
          read_ptr <= {read_ptr[QUEUE_DEPTH-2:0], read_ptr[QUEUE_DEPTH-1]};
        end
      end
    end

    always_comb begin
      oldest_req = '0;
      oldest_gen = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (read_ptr[k]) begin
          oldest_req = oldest_req | slot_req[k];
          oldest_gen = oldest_gen | slot_gen[k];
        end
      end
    end

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot
      logic slot_clk;
      memreq_t entry_req;
      logic entry_gen;

      cbu_clock_gate u_slot_gate (
        .clk(clk),
        .en(queue_push & write_ptr[k]),
        .test_en(test_en),
        .gclk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry_req <= write_req;
        entry_gen <= write_gen;
      end

      assign slot_req[k] = entry_req;
      assign slot_gen[k] = entry_gen;
    end

    assign out_valid[s] = head_valid;
    assign out_req[s] = head_req;
    assign release_src[s] = pop;

    // requests still carrying the previous generation
    assign channel_old[s] = (head_valid & (head_gen != gen)) | (|(slot_valid & (slot_gen ^ {QUEUE_DEPTH{gen}})));

    // credits keep every channel within its places
    assert property (@(posedge clk) disable iff (rst) !(queue_push & (|(slot_valid & write_ptr))));
  end

  assign old_gen = |channel_old;

  // the lanes never write one channel in the same cycle
  assert property (@(posedge clk) disable iff (rst) !(e_valid[0] & e_valid[1] & (e_src[0] == e_src[1])));

endmodule
