// Admission arbiter

module cbu_arbiter
  import cbu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_ready,
  input  logic [NUM_SOURCES-1:0] candidate,
  input  logic [NUM_SOURCES-1:0] candidate_bank,
  input  logic [NUM_SOURCES-1:0] mq_block,
  input  logic replay_valid,
  input  logic replay_bank,
  input  logic [2:0] replay_src,
  input  logic [1:0] mq_room,
  input  logic [1:0] trk_room,
  input  logic [NUM_BANKS-1:0] sweep_req,
  output logic replay_grant,
  output logic [1:0] mq_reserve,
  output logic [1:0] trk_reserve,
  output logic [NUM_SOURCES-1:0] pick_sel [NUM_BANKS],
  output logic [NUM_BANKS-1:0] pick_replay,
  output logic [NUM_BANKS-1:0] pick_sweep
);

  logic [NUM_SOURCES-1:0] replay_source;
  logic [NUM_BANKS-1:0] replay_pick;
  logic [1:0] refused [NUM_BANKS];
  logic [NUM_BANKS-1:0] starved;
  logic [NUM_SOURCES-1:1] above [NUM_BANKS];
  logic [NUM_SOURCES-1:1] above_now [NUM_BANKS];
  logic [NUM_SOURCES-1:0] after_start [NUM_BANKS];
  logic [NUM_SOURCES-1:0] beaten_by [NUM_BANKS][NUM_SOURCES];
  logic [NUM_SOURCES-1:0] early [NUM_BANKS];
  logic [NUM_SOURCES-1:0] eligible [NUM_BANKS];
  logic [NUM_SOURCES-1:0] winner [NUM_BANKS];
  logic [NUM_BANKS-1:0] wants;
  logic one_fits;
  logic two_fit;
  logic turn;
  logic [NUM_BANKS-1:0] device_grant;
  logic [NUM_BANKS-1:0] sweep_pick;

  // decode the pending replay
  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      replay_source[s] = replay_valid & (replay_src == 3'(s));
    end
  end

  // flag a sweep refused three cycles in a row
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_starve
    assign starved[b] = refused[b] == 2'd3;

    always_ff @(posedge clk) begin
      if (rst) begin
        refused[b] <= 2'd0;
      end else if (sweep_req[b] & ~sweep_pick[b]) begin
        refused[b] <= refused[b] + {1'b0, ~starved[b]};
      end else begin
        refused[b] <= 2'd0;
      end
    end
  end

  // give the replay its bank when the tracker has room
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_replay
    assign replay_pick[b] = core_ready & replay_valid & (replay_bank == 1'(b)) & ~starved[b] & (|trk_room);
  end

  assign replay_grant = |replay_pick;

  // move the round-robin start past the last pick
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_start
    localparam logic [NUM_SOURCES-1:0] ONE = 1;
    logic [NUM_SOURCES-1:1] after_pick;

    always_comb begin
      for (int s = 1; s < NUM_SOURCES; s++) begin
        after_pick[s] = |(pick_sel[b] & ((ONE << s) - ONE));
      end
    end

    assign above_now[b] = (|pick_sel[b]) ? after_pick : above[b];
    assign after_start[b] = {above_now[b], 1'b0};

    always_ff @(posedge clk) begin
      if (rst) begin
        above[b] <= '0;
      end else begin
        above[b] <= above_now[b];
      end
    end
  end

  // rank the sources from the start, all from registers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        for (int k = 0; k < NUM_SOURCES; k++) begin
          beaten_by[b][s][k] = (k != s) & ((after_start[b][k] & ~after_start[b][s]) | ((after_start[b][k] == after_start[b][s]) & (k < s)));
        end
      end
    end
  end

  // mask the candidates late with the miss queue's block
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_eligible
    logic bank_free;
    logic [NUM_SOURCES-1:0] on_bank;

    assign bank_free = core_ready & ~starved[b] & ~replay_pick[b];
    assign on_bank = (b == 0) ? ~candidate_bank : candidate_bank;
    assign early[b] = candidate & on_bank & ~replay_source & {NUM_SOURCES{bank_free}};
    assign eligible[b] = early[b] & ~mq_block;
    assign wants[b] = |eligible[b];

    always_comb begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        winner[b][s] = eligible[b][s] & ~(|(eligible[b] & beaten_by[b][s]));
      end
    end
  end

  // share the queue and tracker room between the banks
  assign two_fit = trk_room[1] & ~replay_grant & mq_room[1];
  assign one_fits = (trk_room[1] | (trk_room[0] & ~replay_grant)) & (|mq_room);
  assign device_grant[0] = wants[0] & one_fits & (two_fit | ~wants[1] | ~turn);
  assign device_grant[1] = wants[1] & one_fits & (two_fit | ~wants[0] | turn);

  // alternate the banks when only one pick fits
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (wants[0] & wants[1] & one_fits & ~two_fit) begin
      turn <= ~turn;
    end
  end

  // give an unused slot to the sweep
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_sweep
    assign sweep_pick[b] = core_ready & sweep_req[b] & (starved[b] | ~(replay_pick[b] | device_grant[b]));
  end

  // count the places taken
  assign mq_reserve = {device_grant[0] & device_grant[1], device_grant[0] ^ device_grant[1]};
  assign trk_reserve = {(device_grant[0] & device_grant[1]) | (replay_grant & (|device_grant)), device_grant[0] ^ device_grant[1] ^ replay_grant};

  // register the picks
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_sel <= '{default: '0};
      pick_replay <= '0;
      pick_sweep <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        pick_sel[b] <= winner[b] & {NUM_SOURCES{device_grant[b]}};
      end
      pick_replay <= replay_pick;
      pick_sweep <= sweep_pick;
    end
  end

endmodule
