// Tracker against A1's tracker

module cbu_tracker_cosim_tb;
  import cbu_pkg::*;

  localparam int DEPTH = 40;
  localparam int KEYS = 32;
  localparam int REPORT_LIMIT = 10;
  localparam int STRAY_RUN = 66;

  // A completion may name a burst granted this many cycles before, or earlier
  localparam int COMPLETION_DELAY = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [1:0] trk_reserve;
  logic [NUM_BANKS-1:0] c_valid;
  logic [2:0] c_kind [NUM_BANKS];
  logic [NUM_BANKS-1:0] e_valid;
  memreq_t e_req [NUM_BANKS];
  burst_t e_burst [NUM_BANKS];
  logic [1:0] cpl_valid;
  logic [1:0][1:0] cpl_port;
  logic [1:0] cpl_write;
  logic [1:0][5:0] cpl_id;
  logic sweep_started;
  logic sweep_busy;
  logic [47:0] range_base;
  logic [48:0] range_top;

  logic [1:0] room_a1;
  logic [1:0] room_c0;
  logic marked_a1;
  logic marked_c0;

  cbu_tracker_a1 #(
    .DEPTH(DEPTH)
  ) u_a1 (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .trk_room(room_a1),
    .trk_reserve(trk_reserve),
    .c_valid(c_valid),
    .c_kind(c_kind),
    .e_valid(e_valid),
    .e_req(e_req),
    .e_burst(e_burst),
    .cpl_valid(cpl_valid),
    .cpl_port(cpl_port),
    .cpl_write(cpl_write),
    .cpl_id(cpl_id),
    .sweep_started(sweep_started),
    .sweep_busy(sweep_busy),
    .range_base(range_base),
    .range_top(range_top),
    .marked_live(marked_a1)
  );

  cbu_tracker #(
    .DEPTH(DEPTH)
  ) u_c0 (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .trk_room(room_c0),
    .trk_reserve(trk_reserve),
    .c_valid(c_valid),
    .c_kind(c_kind),
    .e_valid(e_valid),
    .e_req(e_req),
    .e_burst(e_burst),
    .cpl_valid(cpl_valid),
    .cpl_port(cpl_port),
    .cpl_write(cpl_write),
    .cpl_id(cpl_id),
    .sweep_started(sweep_started),
    .sweep_busy(sweep_busy),
    .range_base(range_base),
    .range_top(range_top),
    .marked_live(marked_c0)
  );

  always #5 clk = ~clk;

  typedef enum int {
    PHASE_STEADY,
    PHASE_FILL,
    PHASE_DRAIN,
    PHASE_NARROW,
    PHASE_STRAY
  } phase_t;

  // traffic state
  phase_t phase;
  int phase_left;
  int cycle;
  int cycles;
  int seed;
  int errors;
  int reserved;
  int completion_percent;
  int stray_percent;
  int key_pool [$];
  int live_key [$];
  int live_cycle [$];
  bit key_used [KEYS];

  // stray run state
  int stray_keys [$];
  int stray_step;

  // sweep state
  int walk_left;
  int drain_left;
  int idle_left;
  bit draining;
  logic [47:0] pivot;
  int scale_bits;

  // counts for the report
  int grants;
  int completions;
  int pairs;
  int strays;
  int sweeps;
  int full_cycles;
  int marked_cycles;
  int resets;

  function automatic logic [8:0] key_bits(input int key);
    return {2'(key >> 3), 1'(key >> 2), 6'(key & 3)};
  endfunction

  function automatic logic [48:0] near_pivot(input int low, input int high);
    logic [48:0] step;
    step = 49'(1) << scale_bits;
    return {1'b0, pivot} + step * 49'($urandom_range(low, high)) + 49'($urandom_range(0, 3));
  endfunction

  function automatic logic [48:0] burst_length();
    if ($urandom_range(0, 1)) begin
      return near_pivot(0, 3) - {1'b0, pivot} + 49'(1);
    end
    return 49'($urandom_range(1, 64));
  endfunction

  // A new pivot and scale place the ranges and bursts around one bit position, so
  // that their compares are decided at every position in turn.
  task automatic new_addresses();
    scale_bits = $urandom_range(0, 44);
    pivot = {$urandom, $urandom} & ~((48'(1) << scale_bits) - 48'(1));
    pivot[47] = 1'b0;
  endtask

  function automatic bit key_live(input int key);
    foreach (live_key[n]) begin
      if (live_key[n] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // pick the oldest live burst of a random key that the mesh stop may have completed
  function automatic int pick_completion();
    int candidates [$];
    bit seen [KEYS];
    foreach (live_key[n]) begin
      if (!seen[live_key[n]]) begin
        seen[live_key[n]] = 1'b1;
        if (live_cycle[n] <= cycle - COMPLETION_DELAY) begin
          candidates.push_back(n);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  // Pick a key with no live burst, for a completion that must be ignored. This
  // cycle's grants count as live, because A1 frees a burst on a stray of its key in
  // its grant cycle, which the mesh stop never sends, where C0 ignores it.
  function automatic int pick_stray();
    int candidates [$];
    for (int key = 0; key < KEYS; key++) begin
      if (!key_live(key)) begin
        candidates.push_back(key);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  task automatic set_completion(input int slot, input int key);
    cpl_valid[slot] = 1'b1;
    {cpl_port[slot], cpl_write[slot], cpl_id[slot]} = key_bits(key);
  endtask

  task automatic start_phase();
    int choice;
    choice = $urandom_range(0, 99);
    key_pool.delete();
    if ($urandom_range(0, 1)) begin
      new_addresses();
    end

    // A fill follows a stray run, so that a place that a stray freed shows as room
    if (phase == PHASE_STRAY) begin
      phase = PHASE_FILL;
      phase_left = cycles;
      completion_percent = 0;
    end else if (choice < 30) begin
      phase = PHASE_STEADY;
      phase_left = $urandom_range(300, 2000);
      completion_percent = $urandom_range(25, 60);
    end else if (choice < 50) begin
      phase = PHASE_FILL;
      phase_left = $urandom_range(100, 600);
      completion_percent = $urandom_range(0, 10);
    end else if (choice < 70) begin
      phase = PHASE_DRAIN;
      phase_left = 4000;
      completion_percent = $urandom_range(30, 90);
    end else if (choice < 92) begin
      phase = PHASE_NARROW;
      phase_left = $urandom_range(300, 1500);
      completion_percent = $urandom_range(20, 60);
      repeat ($urandom_range(1, 3)) begin
        key_pool.push_back($urandom_range(0, KEYS - 1));
      end
    end else begin
      // Strays need an empty tracker, so the run drains first
      phase = PHASE_STRAY;
      phase_left = 100000;
      completion_percent = 80;
      stray_keys.delete();
      for (int key = 0; key < KEYS; key++) begin
        if (key_used[key]) begin
          stray_keys.push_back(key);
        end
        key_used[key] = 1'b0;
      end
      stray_step = 0;
    end
    if (key_pool.size() == 0) begin
      for (int key = 0; key < KEYS; key++) begin
        key_pool.push_back(key);
      end
    end
    stray_percent = phase == PHASE_STEADY ? 3 : 0;
    $display("cosim: cycle %0d phase %s, %0d live, completions %0d%%", cycle, phase.name(), live_key.size(),
             completion_percent);
  endtask

  // reserve, grant, deny and return
  task automatic drive_requests();
    int used;
    int first_key;
    bit admit;

    // A stray run needs an empty tracker, so its reservations end as denials
    admit = phase == PHASE_STEADY || phase == PHASE_FILL || phase == PHASE_NARROW;
    trk_reserve = admit ? 2'($urandom_range(0, room_a1)) : 2'd0;
    if ($urandom_range(0, 3) == 0) begin
      trk_reserve = '0;
    end

    used = 0;
    first_key = -1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      int key;
      int kind;
      c_valid[b] = 1'b0;
      c_kind[b] = 3'($urandom_range(0, 4));
      e_valid[b] = 1'b0;
      e_req[b] = '0;
      e_burst[b] = '0;
      key = key_pool[$urandom_range(0, key_pool.size() - 1)];
      if (b == 1 && key == first_key) begin
        key = (key + 1) % KEYS;
      end
      {e_burst[b].port, e_burst[b].write, e_burst[b].id} = key_bits(key);
      e_burst[b].base = near_pivot(0, 6);
      e_burst[b].top = e_burst[b].base + burst_length();

      // commit that ends a reservation
      if (reserved - used > 0 && $urandom_range(0, 9) == 0) begin
        c_valid[b] = 1'b1;
        c_kind[b] = $urandom_range(0, 1) ? COMMIT_ENQ_MISS : ($urandom_range(0, 1) ? COMMIT_ENQ_READY : COMMIT_REPLAY_BOUNCE);
        used++;
      end else if ($urandom_range(0, 19) == 0) begin
        c_valid[b] = 1'b1;
        c_kind[b] = $urandom_range(0, 1) ? COMMIT_HIT : COMMIT_REPLAY_DONE;
      end

      // grant or denial on the memory side
      kind = $urandom_range(0, 9);
      if (reserved - used > 0 && kind < 7) begin
        e_valid[b] = 1'b1;
        used++;
        if (kind < 6 && phase != PHASE_STRAY) begin
          first_key = key;
          key_used[key] = 1'b1;
          live_key.push_back(key);
          live_cycle.push_back(cycle);
          grants++;
        end else begin
          e_req[b].verdict = 4'b1000;
        end
      end
    end
    reserved = reserved - used + int'(trk_reserve);
  endtask

  // completions, and completions that match no live burst
  task automatic drive_completions();
    int key;
    int pick;
    cpl_valid = '0;
    cpl_port = 4'($urandom);
    cpl_write = 2'($urandom);
    cpl_id = 12'($urandom);

    if (phase == PHASE_STRAY && live_key.size() == 0) begin
      // Each key gets runs of strays on either input and in pairs, which take a
      // stale rank through every value.
      if (stray_step >= stray_keys.size() * 3 * STRAY_RUN) begin
        phase_left = 0;
        return;
      end
      key = stray_keys[stray_step / (3 * STRAY_RUN)];
      case ((stray_step / STRAY_RUN) % 3)
        0: set_completion(1, key);
        1: set_completion(0, key);
        default: begin
          set_completion(0, key);
          set_completion(1, key);
        end
      endcase
      strays += 1 + 32'(cpl_valid == 2'b11);
      stray_step++;
      return;
    end

    for (int slot = 0; slot < 2; slot++) begin
      if ($urandom_range(0, 99) < completion_percent) begin
        pick = pick_completion();
        if (pick >= 0) begin
          set_completion(slot, live_key[pick]);
          live_key.delete(pick);
          live_cycle.delete(pick);
          completions++;
          pairs += 32'(slot == 1 && cpl_valid == 2'b11 && cpl_port[0] == cpl_port[1]
                       && cpl_write[0] == cpl_write[1] && cpl_id[0] == cpl_id[1]);
        end
      end else if ($urandom_range(0, 99) < stray_percent) begin
        key = pick_stray();
        if (key >= 0 && !(slot == 1 && cpl_valid[0] && key_bits(key) == {cpl_port[0], cpl_write[0], cpl_id[0]})) begin
          set_completion(slot, key);
          strays++;
        end
      end
    end
  endtask

  // The sweep holds its range while busy and waits in its drain for the marked
  // bursts, but a drain is cut short after a while to keep the run moving.
  task automatic drive_sweep();
    sweep_started = 1'b0;
    if (sweep_busy) begin
      if (walk_left > 0) begin
        walk_left--;
      end else if (!draining) begin
        draining = 1'b1;
        drain_left = $urandom_range(0, 1) ? 300 : $urandom_range(0, 40);
      end else if (!marked_a1 || drain_left == 0) begin
        sweep_busy = 1'b0;
        idle_left = $urandom_range(1, 400);
      end else begin
        drain_left--;
      end
    end else if (idle_left > 0) begin
      idle_left--;
    end else if (phase != PHASE_STRAY) begin
      sweep_started = 1'b1;
      sweep_busy = 1'b1;
      draining = 1'b0;
      walk_left = $urandom_range(DEPTH + 2, 300);
      range_base = near_pivot(0, 4);
      range_top = $urandom_range(0, 15) == 0 ? {1'b0, range_base} : near_pivot(1, 8);
      sweeps++;

      // Move later bursts away from the range at times, so that the marks of the scan
      // alone hold the sweep
      if ($urandom_range(0, 1)) begin
        new_addresses();
      end
    end
  endtask

  task automatic compare_outputs();
    if (room_a1 !== room_c0 || marked_a1 !== marked_c0 || $isunknown({room_a1, marked_a1})) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("cosim: cycle %0d outputs differ: trk_room A1 %0d C0 %0d, marked_live A1 %b C0 %b", cycle, room_a1,
               room_c0, marked_a1, marked_c0);
      end
    end
  endtask

  task automatic clear_inputs();
    trk_reserve = '0;
    c_valid = '0;
    e_valid = '0;
    cpl_valid = '0;
    cpl_port = '0;
    cpl_write = '0;
    cpl_id = '0;
    sweep_started = 1'b0;
    sweep_busy = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      c_kind[b] = '0;
      e_req[b] = '0;
      e_burst[b] = '0;
    end
    reserved = 0;
    live_key.delete();
    live_cycle.delete();
    walk_left = 0;
    idle_left = $urandom_range(0, 50);
    draining = 1'b0;
  endtask

  initial begin
    int reset_cycle;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    $display("cosim: %0d cycles, seed %0d", cycles, seed);
    errors = 0;
    range_base = '0;
    range_top = '0;
    new_addresses();
    clear_inputs();
    reset_cycle = $urandom_range(cycles / 4, cycles / 2);

    // start from reset
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Fill every entry once before the first completion. An entry that was never
    // written holds unknown keys, which only the simulator's unknowns would expose.
    phase = PHASE_FILL;
    phase_left = cycles;
    completion_percent = 0;
    stray_percent = 0;
    for (int key = 0; key < KEYS; key++) begin
      key_pool.push_back(key);
    end
    $display("cosim: cycle 0 fills the tracker");

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare_outputs();
      if (errors > REPORT_LIMIT) begin
        $display("cosim: stopped after %0d differences", REPORT_LIMIT);
        break;
      end
      full_cycles += 32'(room_a1 == 2'd0);
      marked_cycles += 32'(marked_a1);

      // Reset both in mid-traffic once
      if (cycle == reset_cycle) begin
        $display("cosim: cycle %0d reset with %0d live", cycle, live_key.size());
        rst = 1'b1;
        clear_inputs();
        repeat (3) @(negedge clk);
        rst = 1'b0;
        resets++;
        continue;
      end

      phase_left--;
      if (phase == PHASE_DRAIN && live_key.size() == 0) begin
        phase_left = 0;
      end
      if (phase == PHASE_FILL && completion_percent == 0 && live_key.size() == DEPTH) begin
        phase_left = 0;
      end
      if (phase_left <= 0) begin
        start_phase();
      end
      drive_requests();
      drive_completions();
      drive_sweep();
    end

    $display("cosim: %0d grants, %0d completions (%0d pairs of one key), %0d strays, %0d sweeps, %0d resets",
             grants, completions, pairs, strays, sweeps, resets);
    $display("cosim: %0d cycles without room, %0d cycles with marked bursts live", full_cycles, marked_cycles);
    $display("cosim: %0d errors", errors);
    if (errors == 0) begin
      $display("COSIM PASS");
    end else begin
      $display("COSIM FAIL");
    end
    $finish;
  end

endmodule
