-- Dorsten-CBU check pipeline model

const
  A1 : false;

  -- source 0 is the AR channel of port 0, source 1 its AW channel
  SOURCES : 2;
  IDS : 2;
  HANDLES : 2;
  READS : 2;
  WRITES : 1;
  -- sequence numbers, the larger of the two budgets
  REQUESTS : 2;
  MQ_DEPTH : 2;
  TRK_DEPTH : 2;
  EG_DEPTH : 2;
  SWEEPS : 1;
  STORES : 1;

  -- payload choices of a device, handle and ID
  PAYLOADS : HANDLES * IDS;

type
  Source : 0..SOURCES-1;
  Id : 0..IDS-1;
  Handle : 0..HANDLES-1;
  Seq : 0..REQUESTS-1;
  Issued : 0..REQUESTS;
  Slot : 0..MQ_DEPTH-1;
  SlotCount : 0..MQ_DEPTH;
  TrackSlot : 0..TRK_DEPTH-1;
  TrackCount : 0..TRK_DEPTH;
  Credit : 0..EG_DEPTH;
  Refusals : 0..3;

  Result : enum { RESULT_HIT, RESULT_VALID, RESULT_INVALID };
  EntryState : enum { NEED_VALIDATE, VALIDATING, READY, REPLAYING };
  PickKind : enum { PICK_NONE, PICK_DEVICE, PICK_REPLAY, PICK_SWEEP };
  SweepState : enum { SWEEP_READ, SWEEP_WRITE, SWEEP_ISSUED, SWEEP_DATA, SWEEP_END };

  Request : record
    src : Source;
    seq : Seq;
    id : Id;
    handle : Handle;
    gen : boolean;
  end;

  Pick : record
    kind : PickKind;
    src : Source;
    slot : Slot;
  end;

  -- lane stage S2 to S6
  Stage : record
    valid : boolean;
    req : Request;
    replay : boolean;
    slot : Slot;
    result : Result;
    result_epoch : boolean;
    read_hit : boolean;
    hazard : boolean;
    epoch : boolean;
    dep : boolean;
    grant : boolean;
  end;

  Entry : record
    valid : boolean;
    state : EntryState;
    req : Request;
    result : Result;
    result_epoch : boolean;
    age : Slot;
  end;

  Burst : record
    valid : boolean;
    src : Source;
    id : Id;
    handle : Handle;
    marked : boolean;
    received : boolean;
    rank : TrackSlot;
  end;

  Outgoing : record
    req : Request;
    grant : boolean;
    fresh : boolean;
  end;

  Device : record
    valid : boolean;
    req : Request;
  end;

  Unit : record
    -- devices and ingress
    dev : array [Source] of Device;
    issued : array [Source] of Issued;
    src_ready : array [Source] of boolean;
    samp_valid : array [Source] of boolean;
    samp_id : array [Source] of Id;
    hold : array [Source] of Request;
    rr : Source;
    refused : Refusals;
    p1 : Pick;
    p2 : Pick;
    credit : array [Source] of Credit;
    mq_reserved : SlotCount;
    trk_reserved : TrackCount;

    -- lanes and the capability cache (bank 0, handle h at index h)
    stage : array [2..6] of Stage;
    cache_valid : array [Handle] of boolean;

    -- miss queue and validator
    queue : array [Slot] of Entry;
    val_busy : boolean;
    val_slot : Slot;
    val_epoch : boolean;

    -- tracker and egress
    tracker : array [TrackSlot] of Burst;
    fifo : array [Source] of array [0..EG_DEPTH-1] of Outgoing;
    fifo_count : array [Source] of Credit;
    popped : array [Source] of boolean;

    -- sweep
    epoch : boolean;
    gen : boolean;
    busy : boolean;
    toggled : boolean;
    in_range : array [Handle] of boolean;
    walk_index : Handle;
    walk_state : SweepState;
    walk_write : boolean;
    walk_hit : boolean;
    scan : TrackCount;
    sweeps : 0..SWEEPS;

    -- memory
    mem_tag : array [Handle] of boolean;
    pending : array [Handle] of boolean;
    stores : 0..STORES;
  end;

var
  u : Unit;
  idle : boolean;

  -- checker state
  revoked : array [Handle] of boolean;
  seen_set : array [Handle] of boolean;
  seen_clear : array [Handle] of boolean;

-- keys and counts, all on the registered state

function is_write(s : Source) : boolean;
begin
  return s % 2 = 1;
end;

function budget(s : Source) : Issued;
begin
  if is_write(s) then
    return WRITES;
  else
    return READS;
  end;
end;

function same_order(r : Request; s : Source; id : Id) : boolean;
begin
  return r.src = s & (is_write(s) | r.id = id);
end;

function entries() : SlotCount;
var total : SlotCount;
begin
  total := 0;
  for q : Slot do
    if u.queue[q].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function live() : TrackCount;
var total : TrackCount;
begin
  total := 0;
  for t : TrackSlot do
    if u.tracker[t].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function mq_block(s : Source) : boolean;
begin
  return exists q : Slot do u.queue[q].valid & same_order(u.queue[q].req, s, u.samp_id[s]) end;
end;

function dependency(r : Request) : boolean;
begin
  return exists q : Slot do u.queue[q].valid & same_order(u.queue[q].req, r.src, r.id) end;
end;

-- oldest READY entry with no older entry of its key
function replay_candidate() : SlotCount;
var found : SlotCount;
begin
  found := MQ_DEPTH;
  for q : Slot do
    if u.queue[q].valid then
      if u.queue[q].state = READY
         & !(exists p : Slot do u.queue[p].valid & u.queue[p].age < u.queue[q].age
               & same_order(u.queue[p].req, u.queue[q].req.src, u.queue[q].req.id) end)
         & (found = MQ_DEPTH | u.queue[q].age < u.queue[found].age) then
        found := q;
      end;
    end;
  end;
  return found;
end;

function oldest_need_validate() : SlotCount;
var found : SlotCount;
begin
  found := MQ_DEPTH;
  for q : Slot do
    if u.queue[q].valid then
      if u.queue[q].state = NEED_VALIDATE & (found = MQ_DEPTH | u.queue[q].age < u.queue[found].age) then
        found := q;
      end;
    end;
  end;
  return found;
end;

function lane_old_gen() : boolean;
begin
  return (u.p2.kind = PICK_DEVICE & u.hold[u.p2.src].gen != u.gen)
       | (exists k : 2..6 do u.stage[k].valid & u.stage[k].req.gen != u.gen end);
end;

function mq_old_gen() : boolean;
begin
  return exists q : Slot do u.queue[q].valid & u.queue[q].req.gen != u.gen end;
end;

function eg_old_gen() : boolean;
begin
  return exists s : Source do exists j : 0..EG_DEPTH-1 do j < u.fifo_count[s] & u.fifo[s][j].req.gen != u.gen end end;
end;

function marked_live() : boolean;
begin
  return exists t : TrackSlot do u.tracker[t].valid & u.tracker[t].marked end;
end;

function quiet() : boolean;
begin
  return (forall s : Source do !u.dev[s].valid & !u.src_ready[s] & u.fifo_count[s] = 0 end)
       & u.p1.kind = PICK_NONE & u.p2.kind = PICK_NONE
       & (forall k : 2..6 do !u.stage[k].valid end)
       & entries() = 0 & live() = 0 & !u.busy;
end;

-- an older request of the same key that has not reached egress
function older(a : Request; r : Request) : boolean;
begin
  return a.seq < r.seq & same_order(a, r.src, r.id);
end;

function older_in_flight(r : Request) : boolean;
begin
  return (u.dev[r.src].valid & older(u.dev[r.src].req, r))
       | (u.p2.kind = PICK_DEVICE & u.p2.src = r.src & older(u.hold[r.src], r))
       | (exists k : 2..5 do u.stage[k].valid & older(u.stage[k].req, r) end)
       | (exists q : Slot do u.queue[q].valid & older(u.queue[q].req, r) end);
end;

-- stage and table helpers

procedure clear_stage(var st : Stage);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_pick(var p : Pick);
begin
  undefine p;
  p.kind := PICK_NONE;
end;

procedure free_entry(var n : Unit; q : Slot);
var age : Slot;
begin
  age := n.queue[q].age;
  for p : Slot do
    if n.queue[p].valid & n.queue[p].age > age then
      n.queue[p].age := n.queue[p].age - 1;
    end;
  end;
  undefine n.queue[q];
  n.queue[q].valid := false;
end;

procedure alloc_entry(var n : Unit; r : Request; st : EntryState; res : Result; res_epoch : boolean);
var q : SlotCount;
var count : SlotCount;
begin
  q := MQ_DEPTH;
  count := 0;
  for p : Slot do
    if n.queue[p].valid then
      count := count + 1;
    elsif q = MQ_DEPTH & !u.queue[p].valid then
      q := p;
    end;
  end;
  if q = MQ_DEPTH then
    error "miss queue overflow at commit";
  else
    n.queue[q].valid := true;
    n.queue[q].state := st;
    n.queue[q].req := r;
    n.queue[q].age := count;
    if st = READY then
      n.queue[q].result := res;
      n.queue[q].result_epoch := res_epoch;
    end;
  end;
end;

-- memory side takes the head of a channel
procedure output(var n : Unit; s : Source);
var head : Outgoing;
var best : TrackCount;
begin
  head := n.fifo[s][0];
  for j : 0..EG_DEPTH-2 do
    if j + 1 < n.fifo_count[s] then
      n.fifo[s][j] := n.fifo[s][j + 1];
    end;
  end;
  undefine n.fifo[s][n.fifo_count[s] - 1];
  n.fifo_count[s] := n.fifo_count[s] - 1;
  n.credit[s] := n.credit[s] + 1;

  if head.grant then
    best := TRK_DEPTH;
    for t : TrackSlot do
      if n.tracker[t].valid then
        if n.tracker[t].src = s & n.tracker[t].id = head.req.id & !n.tracker[t].received then
          if best = TRK_DEPTH | n.tracker[t].rank < n.tracker[best].rank then
            best := t;
          end;
        end;
      end;
    end;
    if best = TRK_DEPTH then
      error "granted burst leaves without a tracker entry";
    else
      n.tracker[best].received := true;
    end;
  end;
end;

-- the mesh stop completes the burst in tracker slot t
procedure completion(var n : Unit; t : TrackSlot);
var first : TrackCount;
var s : Source;
var id : Id;
begin
  s := n.tracker[t].src;
  id := n.tracker[t].id;
  first := TRK_DEPTH;
  for p : TrackSlot do
    if n.tracker[p].valid then
      if n.tracker[p].src = s & n.tracker[p].id = id & n.tracker[p].rank = 0 then
        first := p;
      end;
    end;
  end;
  if first = TRK_DEPTH then
    error "completion matches no live burst";
  elsif !n.tracker[first].received then
    error "completion frees a burst that the mesh stop does not hold";
  else
    cover "marked burst retires" n.tracker[first].marked;
    undefine n.tracker[first];
    n.tracker[first].valid := false;
    for p : TrackSlot do
      if n.tracker[p].valid then
        if n.tracker[p].src = s & n.tracker[p].id = id then
          n.tracker[p].rank := n.tracker[p].rank - 1;
        end;
      end;
    end;
  end;
end;

-- S6: the request enters its channel, a grant takes a tracker entry
procedure egress(var n : Unit; st : Stage);
var r : Request;
var t : TrackCount;
var rank : TrackCount;
begin
  r := st.req;
  assert !older_in_flight(r) "order: request leaves ahead of an older one of its key";

  if n.fifo_count[r.src] = EG_DEPTH then
    error "egress overflow";
  end;
  n.fifo[r.src][n.fifo_count[r.src]].req := r;
  n.fifo[r.src][n.fifo_count[r.src]].grant := st.grant;
  n.fifo[r.src][n.fifo_count[r.src]].fresh := true;
  n.fifo_count[r.src] := n.fifo_count[r.src] + 1;

  if n.trk_reserved = 0 then
    error "egress without a tracker reservation";
  end;
  n.trk_reserved := n.trk_reserved - 1;

  if st.grant then
    assert !revoked[r.handle] "ownership: revoked capability granted after done";
    cover "revoked capability granted while the sweep runs" u.busy & u.in_range[r.handle];
    cover "grant after done" !u.busy & u.sweeps = SWEEPS;
    t := TRK_DEPTH;
    rank := 0;
    for p : TrackSlot do
      if n.tracker[p].valid then
        if n.tracker[p].src = r.src & n.tracker[p].id = r.id then
          rank := rank + 1;
        end;
      elsif t = TRK_DEPTH then
        t := p;
      end;
    end;
    if t = TRK_DEPTH then
      error "tracker overflow";
    else
      n.tracker[t].valid := true;
      n.tracker[t].src := r.src;
      n.tracker[t].id := r.id;
      n.tracker[t].handle := r.handle;
      n.tracker[t].marked := u.busy & u.in_range[r.handle];
      n.tracker[t].received := false;
      n.tracker[t].rank := rank;
    end;
  end;
end;

-- one clk_core cycle, every register from the values of the one before
procedure clock();
var n : Unit;
var swp_wr : boolean;
var swp_idx : Handle;
var st : Stage;
var hit : boolean;
var cand : SlotCount;
var device_pick : 0..SOURCES;
var sweep_req : boolean;
var mq_room : SlotCount;
var trk_room : TrackCount;
var s : Source;
var q : SlotCount;
var device_commit : boolean;
begin
  n := u;
  swp_wr := false;
  undefine swp_idx;
  device_commit := false;

  -- S1: the bank slot of this cycle
  clear_stage(n.stage[2]);
  switch u.p2.kind
  case PICK_DEVICE:
    n.stage[2].valid := true;
    n.stage[2].req := u.hold[u.p2.src];
    n.stage[2].replay := false;
    n.stage[2].read_hit := u.cache_valid[u.hold[u.p2.src].handle];
    n.stage[2].hazard := false;
    undefine n.hold[u.p2.src];
  case PICK_REPLAY:
    q := u.p2.slot;
    if !u.queue[q].valid | u.queue[q].state != REPLAYING then
      error "replay enters S1 for an entry that is not replaying";
    end;
    n.stage[2].valid := true;
    n.stage[2].req := u.queue[q].req;
    n.stage[2].replay := true;
    n.stage[2].slot := q;
    n.stage[2].result := u.queue[q].result;
    n.stage[2].result_epoch := u.queue[q].result_epoch;
    if u.queue[q].result = RESULT_VALID & u.queue[q].result_epoch = u.epoch then
      cover "install" true;
      n.cache_valid[u.queue[q].req.handle] := true;
    end;
  case PICK_SWEEP:
    if u.walk_state != SWEEP_ISSUED then
      error "sweep slot without a sweep operation";
    end;
    if u.walk_write then
      n.cache_valid[u.walk_index] := false;
      swp_wr := true;
      swp_idx := u.walk_index;
      if u.walk_index = HANDLES - 1 then
        n.walk_state := SWEEP_END;
        undefine n.walk_index;
      else
        n.walk_index := u.walk_index + 1;
        n.walk_state := SWEEP_READ;
      end;
      undefine n.walk_write;
    else
      n.walk_hit := u.cache_valid[u.walk_index] & u.in_range[u.walk_index];
      n.walk_state := SWEEP_DATA;
      undefine n.walk_write;
    end;
  else
  end;

  -- sweep read data, one cycle after its slot
  if u.busy & u.walk_state = SWEEP_DATA then
    if u.walk_hit then
      n.walk_state := SWEEP_WRITE;
    elsif u.walk_index = HANDLES - 1 then
      n.walk_state := SWEEP_END;
      undefine n.walk_index;
    else
      n.walk_index := u.walk_index + 1;
      n.walk_state := SWEEP_READ;
    end;
    undefine n.walk_hit;
  end;

  -- S2 to S3: epoch and hazard
  n.stage[3] := u.stage[2];
  if u.stage[2].valid & !u.stage[2].replay then
    n.stage[3].epoch := u.epoch;
    if swp_wr & swp_idx = u.stage[2].req.handle then
      n.stage[3].hazard := true;
    end;
  end;

  -- S3 to S4: hazard and dependency query
  n.stage[4] := u.stage[3];
  if u.stage[3].valid & !u.stage[3].replay then
    if swp_wr & swp_idx = u.stage[3].req.handle then
      n.stage[4].hazard := true;
    end;
    n.stage[4].dep := dependency(u.stage[3].req);
  end;

  -- S4 commit
  clear_stage(n.stage[5]);
  st := u.stage[4];
  if st.valid & !st.replay then
    device_commit := true;
    hit := st.read_hit & !st.hazard & st.epoch = u.epoch;
    cover "sweep writes the index in the commit cycle" swp_wr & swp_idx = st.req.handle & st.read_hit & !st.hazard;
    cover "hazard makes a lookup miss" st.read_hit & st.hazard;
    cover "sweep start between read and commit" st.read_hit & st.epoch != u.epoch;
    if A1 & swp_wr & swp_idx = st.req.handle then
      hit := false;
    end;
    if hit then
      if A1 then
        assert n.cache_valid[st.req.handle] "late change 1: hit on an entry invalidated by its commit cycle";
      else
        assert u.cache_valid[st.req.handle] "order: hit on an entry invalidated before its commit cycle";
      end;
    end;
    if hit & !st.dep then
      n.stage[5].valid := true;
      n.stage[5].req := st.req;
      n.stage[5].grant := true;
    else
      if hit then
        alloc_entry(n, st.req, READY, RESULT_HIT, st.epoch);
      else
        cover "device miss" true;
        alloc_entry(n, st.req, NEED_VALIDATE, RESULT_HIT, st.epoch);
      end;
      cover "hit queued behind a miss" hit;
      n.trk_reserved := n.trk_reserved - 1;
    end;
  elsif st.valid then
    q := st.slot;
    if !u.queue[q].valid | u.queue[q].state != REPLAYING | u.queue[q].req.seq != st.req.seq
       | u.queue[q].req.src != st.req.src then
      error "replay commits for an entry that is not its own";
    end;
    if st.result_epoch = u.epoch then
      assert st.result != RESULT_VALID | seen_set[st.req.handle] "data: replay carries a valid result from an earlier epoch";
      assert st.result != RESULT_INVALID | seen_clear[st.req.handle] "data: replay carries an invalid result from an earlier epoch";
      n.stage[5].valid := true;
      n.stage[5].req := st.req;
      n.stage[5].grant := st.result != RESULT_INVALID;
      cover "queued hit replays" st.result = RESULT_HIT;
      cover "invalid capability denied" st.result = RESULT_INVALID;
      free_entry(n, q);
    else
      cover "replay bounced" true;
      n.queue[q].state := NEED_VALIDATE;
      undefine n.queue[q].result;
      undefine n.queue[q].result_epoch;
      n.trk_reserved := n.trk_reserved - 1;
    end;
  end;

  -- S5 to S6
  n.stage[6] := u.stage[5];

  -- S6 into egress
  for c : Source do
    n.popped[c] := false;
    for j : 0..EG_DEPTH-1 do
      if j < n.fifo_count[c] then
        n.fifo[c][j].fresh := false;
      end;
    end;
  end;
  if u.stage[6].valid then
    egress(n, u.stage[6]);
  end;

  -- validator takes the oldest entry that needs it
  if !u.val_busy then
    q := oldest_need_validate();
    if q < MQ_DEPTH then
      n.queue[q].state := VALIDATING;
      n.val_busy := true;
      n.val_slot := q;
      n.val_epoch := u.epoch;
    end;
  end;

  -- arbiter: sweep after three refusals, replay, devices, sweep
  sweep_req := u.busy & (u.walk_state = SWEEP_READ | u.walk_state = SWEEP_WRITE);
  cand := replay_candidate();
  mq_room := MQ_DEPTH - entries() - u.mq_reserved;
  trk_room := TRK_DEPTH - live() - u.trk_reserved;
  device_pick := SOURCES;
  clear_pick(n.p1);
  cover "tracker full" trk_room = 0 & (exists c : Source do u.samp_valid[c] end);
  cover "miss queue full" mq_room = 0 & (exists c : Source do u.samp_valid[c] end);
  cover "no egress place" exists c : Source do u.samp_valid[c] & u.credit[c] = 0 end;
  if sweep_req & u.refused = 3 then
    n.p1.kind := PICK_SWEEP;
  elsif cand < MQ_DEPTH & trk_room > 0 then
    n.p1.kind := PICK_REPLAY;
    n.p1.slot := cand;
    n.queue[cand].state := REPLAYING;
    n.trk_reserved := n.trk_reserved + 1;
  else
    for k : Source do
      s := (u.rr + 1 + k) % SOURCES;
      if device_pick = SOURCES
         & u.samp_valid[s] & !u.src_ready[s] & u.credit[s] > 0 & !mq_block(s)
         & !(cand < MQ_DEPTH & u.queue[cand].req.src = s)
         & mq_room > 0 & trk_room > 0 then
        device_pick := s;
      end;
    end;
    if device_pick < SOURCES then
      s := device_pick;
      n.p1.kind := PICK_DEVICE;
      n.p1.src := s;
      n.rr := s;
      n.credit[s] := n.credit[s] - 1;
      n.mq_reserved := n.mq_reserved + 1;
      n.trk_reserved := n.trk_reserved + 1;
    elsif sweep_req then
      n.p1.kind := PICK_SWEEP;
    end;
  end;
  if n.p1.kind = PICK_SWEEP then
    n.walk_state := SWEEP_ISSUED;
    n.walk_write := u.walk_state = SWEEP_WRITE;
    n.refused := 0;
  elsif sweep_req & u.refused < 3 then
    n.refused := u.refused + 1;
  elsif !sweep_req then
    n.refused := 0;
  end;
  if device_commit then
    n.mq_reserved := n.mq_reserved - 1;
  end;
  n.p2 := u.p1;

  -- handshake and the registered valids
  for c : Source do
    n.src_ready[c] := n.p1.kind = PICK_DEVICE & n.p1.src = c;
    n.samp_valid[c] := u.dev[c].valid & !u.src_ready[c];
    if u.dev[c].valid then
      n.samp_id[c] := u.dev[c].req.id;
    else
      undefine n.samp_id[c];
    end;
    if u.src_ready[c] then
      if !u.dev[c].valid then
        error "ready raised for a source with no request";
      end;
      n.hold[c] := u.dev[c].req;
      n.hold[c].gen := u.gen;
    end;
  end;

  -- an accepted request leaves the device
  for c : Source do
    if u.src_ready[c] then
      undefine n.dev[c];
      n.dev[c].valid := false;
    end;
  end;

  -- sweep: start, marking scan, flush, end of walk and done
  if u.busy & u.scan < TRK_DEPTH then
    if n.tracker[u.scan].valid then
      if u.in_range[n.tracker[u.scan].handle] then
        n.tracker[u.scan].marked := true;
      end;
    end;
    n.scan := u.scan + 1;
  end;
  if u.busy & !u.toggled & u.walk_state = SWEEP_END then
    n.gen := !u.gen;
    n.toggled := true;
  end;
  if u.busy & u.toggled & !lane_old_gen() & !mq_old_gen() & !eg_old_gen() & !marked_live() then
    assert u.scan = TRK_DEPTH "sweep done before the marking scan ended";
    cover "sweep done" true;
    for t : TrackSlot do
      if n.tracker[t].valid then
        assert !u.in_range[n.tracker[t].handle] "ownership: revoked burst live at done";
      end;
    end;
    for c : Source do
      for j : 0..EG_DEPTH-1 do
        if j < n.fifo_count[c] then
          assert !(n.fifo[c][j].grant & u.in_range[n.fifo[c][j].req.handle]) "ownership: revoked grant waits at egress at done";
        end;
      end;
    end;
    for h : Handle do
      if u.in_range[h] then
        revoked[h] := true;
        assert !n.cache_valid[h] "ownership: revoked capability cached at done";
      end;
    end;
    n.busy := false;
    undefine n.toggled;
    undefine n.in_range;
    undefine n.walk_state;
    undefine n.scan;
  end;
  u := n;
end;

-- reset state after the reset walk, every handle tagged and some of them cached
ruleset cached : 0..3 do
startstate "warm"
begin
  undefine u;
  idle := false;
  for s : Source do
    u.dev[s].valid := false;
    u.issued[s] := 0;
    u.src_ready[s] := false;
    u.samp_valid[s] := false;
    u.credit[s] := EG_DEPTH;
    u.fifo_count[s] := 0;
    u.popped[s] := false;
  end;
  u.rr := 0;
  u.refused := 0;
  clear_pick(u.p1);
  clear_pick(u.p2);
  u.mq_reserved := 0;
  u.trk_reserved := 0;
  for k : 2..6 do
    clear_stage(u.stage[k]);
  end;
  for q : Slot do
    u.queue[q].valid := false;
  end;
  u.val_busy := false;
  for t : TrackSlot do
    u.tracker[t].valid := false;
  end;
  u.epoch := false;
  u.gen := false;
  u.busy := false;
  u.sweeps := 0;
  u.stores := 0;
  for h : Handle do
    u.mem_tag[h] := true;
    u.cache_valid[h] := u.mem_tag[h] & (cached >> h) % 2 = 1;
    u.pending[h] := false;
    revoked[h] := false;
    seen_set[h] := u.mem_tag[h];
    seen_clear[h] := !u.mem_tag[h];
  end;
end;
end;

rule "cycle"
  true
==>
begin
  clock();
end;

-- a drained unit may idle, and a stutter anywhere else is a deadlock
rule "drained"
  quiet()
==>
begin
  idle := !idle;
end;

-- the outside world acts between clock edges, as inputs of the cycle that follows

ruleset c : Source; payload : 1..PAYLOADS do
rule "device presents a request"
  !u.dev[c].valid & u.issued[c] < budget(c) & (budget(c) > 1 | (payload - 1) % IDS = 0)
==>
begin
  u.dev[c].valid := true;
  u.dev[c].req.src := c;
  u.dev[c].req.seq := u.issued[c];
  u.dev[c].req.handle := (payload - 1) / IDS;
  u.dev[c].req.id := (payload - 1) % IDS;
  undefine u.dev[c].req.gen;
  u.issued[c] := u.issued[c] + 1;
end;
end;

ruleset c : Source do
rule "memory side takes a request"
  u.fifo_count[c] > 0 & !u.popped[c] & !u.fifo[c][0].fresh
==>
var n : Unit;
begin
  n := u;
  output(n, c);
  n.popped[c] := true;
  u := n;
end;
end;

ruleset t : TrackSlot do
rule "burst completion"
  u.tracker[t].valid & u.tracker[t].received
  & !(exists p : TrackSlot do u.tracker[p].valid & u.tracker[p].received
        & u.tracker[p].src = u.tracker[t].src & u.tracker[p].id = u.tracker[t].id
        & u.tracker[p].rank < u.tracker[t].rank end)
==>
var n : Unit;
begin
  n := u;
  completion(n, t);
  u := n;
end;
end;

rule "validation result"
  u.val_busy
==>
var q : Slot;
begin
  q := u.val_slot;
  if !u.queue[q].valid | u.queue[q].state != VALIDATING then
    error "validation result for an entry that is not validating";
  end;
  if u.val_epoch = u.epoch then
    u.queue[q].state := READY;
    if u.mem_tag[u.queue[q].req.handle] then
      u.queue[q].result := RESULT_VALID;
    else
      u.queue[q].result := RESULT_INVALID;
    end;
    u.queue[q].result_epoch := u.epoch;
    u.val_busy := false;
    undefine u.val_slot;
    undefine u.val_epoch;
  else
    u.val_epoch := u.epoch;
  end;
end;

-- the system clears a tag before it starts the sweep that revokes it
ruleset h : Handle do
rule "tag clear"
  u.mem_tag[h] & u.stores < STORES & !u.busy & u.sweeps < SWEEPS
==>
begin
  u.mem_tag[h] := false;
  u.pending[h] := true;
  u.stores := u.stores + 1;
  seen_clear[h] := true;
end;
end;

rule "sweep start"
  !u.busy & u.sweeps < SWEEPS
==>
begin
  u.epoch := !u.epoch;
  u.busy := true;
  u.toggled := false;
  u.walk_index := 0;
  u.walk_state := SWEEP_READ;
  u.scan := 0;
  u.sweeps := u.sweeps + 1;
  u.refused := 0;
  for h : Handle do
    u.in_range[h] := u.pending[h];
    u.pending[h] := false;
    seen_set[h] := u.mem_tag[h];
    seen_clear[h] := !u.mem_tag[h];
  end;
end;

-- requests of a source between its pick and the memory-side handshake
function places(s : Source) : 0..2*EG_DEPTH;
var total : 0..2*EG_DEPTH;
begin
  total := u.fifo_count[s];
  if u.p1.kind = PICK_DEVICE & u.p1.src = s then
    total := total + 1;
  end;
  if u.p2.kind = PICK_DEVICE & u.p2.src = s then
    total := total + 1;
  end;
  for k : 2..6 do
    if u.stage[k].valid then
      if u.stage[k].req.src = s & (k >= 5 | !u.stage[k].replay) then
        total := total + 1;
      end;
    end;
  end;
  for q : Slot do
    if u.queue[q].valid then
      if u.queue[q].req.src = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "each channel has EG_DEPTH places from admission to the memory side"
  forall s : Source do u.credit[s] + places(s) = EG_DEPTH end;
