-- Dorsten-CBU message model

const
  A1 : false;

  -- source 0 is the AR channel of port 0
  SOURCES : 1;
  IDS : 2;
  HANDLES : 2;
  REQUESTS : 2;
  MQ_DEPTH : 2;
  TRK_DEPTH : 2;
  EG_DEPTH : 2;
  SWEEPS : 2;
  STORES : 2;

type
  Source : 0..SOURCES-1;
  Id : 0..IDS-1;
  Handle : 0..HANDLES-1;
  Seq : 0..REQUESTS-1;
  Issued : 0..REQUESTS;
  QueueCount : 0..MQ_DEPTH;
  TrackCount : 0..TRK_DEPTH;
  FifoCount : 0..EG_DEPTH;
  WalkIndex : 0..HANDLES;
  SweepCount : 0..SWEEPS;
  StoreCount : 0..STORES;

  Result : enum { RESULT_HIT, RESULT_VALID, RESULT_INVALID };
  EntryState : enum { NEED_VALIDATE, VALIDATING, READY, REPLAYING };
  ValidatorPhase : enum { VAL_IDLE, VAL_TAG, VAL_WAIT_TAG, VAL_CAP };
  FillPhase : enum { FILL_IDLE, FILL_ISSUED, FILL_SERVED };

  Request : record
    src : Source;
    seq : Seq;
    id : Id;
    handle : Handle;
    gen : boolean;
  end;

  -- lookup between admission and commit
  Lookup : record
    req : Request;
    hit : boolean;
    hazard : boolean;
    epoch : boolean;
  end;

  Entry : record
    req : Request;
    state : EntryState;
    result : Result;
    result_epoch : boolean;
    issued : boolean;
  end;

  Burst : record
    src : Source;
    id : Id;
    handle : Handle;
    marked : boolean;
    received : boolean;
  end;

  Outgoing : record
    req : Request;
    grant : boolean;
  end;

  Fill : record
    phase : FillPhase;
    handle : Handle;
    epoch : boolean;
    dropped : boolean;
    data : boolean;
  end;

var
  -- memory and the system's revocation state
  mem_tag : array [Handle] of boolean;
  pending : array [Handle] of boolean;
  revoked : array [Handle] of boolean;
  stale_ok : array [Handle] of boolean;
  seen_set : array [Handle] of boolean;
  seen_clear : array [Handle] of boolean;
  stores : StoreCount;

  -- device sources
  issued : array [Source] of Issued;

  -- lanes, per source in admission order
  lane : array [Source] of array [Seq] of Lookup;
  lane_count : array [Source] of Issued;

  -- capability cache, handle h at index h of bank 0
  cache_valid : array [Handle] of boolean;

  -- miss queue in age order
  queue : array [0..MQ_DEPTH-1] of Entry;
  queue_count : QueueCount;

  -- validator, tag-bit cache and fill master
  val_phase : ValidatorPhase;
  val_tag : boolean;
  line_valid : array [Handle] of boolean;
  line_bit : array [Handle] of boolean;
  fill : Fill;

  -- reservations
  credit : array [Source] of FifoCount;
  trk_reserved : TrackCount;

  -- burst tracker in allocation order
  tracker : array [0..TRK_DEPTH-1] of Burst;
  tracker_count : TrackCount;

  -- egress channels
  fifo : array [Source] of array [0..EG_DEPTH-1] of Outgoing;
  fifo_count : array [Source] of FifoCount;

  -- sweep
  epoch : boolean;
  gen : boolean;
  busy : boolean;
  toggled : boolean;
  in_range : array [Handle] of boolean;
  walk_index : WalkIndex;
  flush_active : boolean;
  flush_index : WalkIndex;
  sweeps : SweepCount;

-- keys

function is_write(s : Source) : boolean;
begin
  return s % 2 = 1;
end;

function same_order(a : Request; s : Source; id : Id) : boolean;
begin
  return a.src = s & (is_write(s) | a.id = id);
end;

function lanes_total() : 0..SOURCES*REQUESTS;
var total : 0..SOURCES*REQUESTS;
begin
  total := 0;
  for s : Source do
    total := total + lane_count[s];
  end;
  return total;
end;

function queued(s : Source) : QueueCount;
var total : QueueCount;
begin
  total := 0;
  for i : 0..MQ_DEPTH-1 do
    if i < queue_count then
      if queue[i].req.src = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function mq_block(s : Source; id : Id) : boolean;
begin
  return exists i : 0..MQ_DEPTH-1 do i < queue_count & same_order(queue[i].req, s, id) end;
end;

function tracker_room() : boolean;
begin
  return tracker_count + trk_reserved < TRK_DEPTH;
end;

function old_gen_anywhere() : boolean;
begin
  return (exists s : Source do exists i : Seq do i < lane_count[s] & lane[s][i].req.gen != gen end end)
       | (exists i : 0..MQ_DEPTH-1 do i < queue_count & queue[i].req.gen != gen end)
       | (exists s : Source do exists i : 0..EG_DEPTH-1 do i < fifo_count[s] & fifo[s][i].req.gen != gen end end);
end;

function fill_old_busy() : boolean;
begin
  return fill.phase != FILL_IDLE & fill.epoch != epoch;
end;

function marked_live() : boolean;
begin
  return exists t : 0..TRK_DEPTH-1 do t < tracker_count & tracker[t].marked end;
end;

function validating_index() : 0..MQ_DEPTH;
var found : 0..MQ_DEPTH;
begin
  found := MQ_DEPTH;
  for i : 0..MQ_DEPTH-1 do
    if i < queue_count & found = MQ_DEPTH & queue[i].state = VALIDATING then
      found := i;
    end;
  end;
  return found;
end;

-- an older request of the same key that has not reached egress
function older_in_flight(r : Request) : boolean;
begin
  return (exists j : Seq do j < lane_count[r.src] & lane[r.src][j].req.seq < r.seq
            & same_order(lane[r.src][j].req, r.src, r.id) end)
       | (exists i : 0..MQ_DEPTH-1 do i < queue_count & queue[i].req.seq < r.seq
            & same_order(queue[i].req, r.src, r.id) end);
end;

-- queue and tracker lists

procedure queue_remove(i : 0..MQ_DEPTH-1);
begin
  for j : 0..MQ_DEPTH-2 do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure queue_push(r : Request; st : EntryState; res : Result; res_epoch : boolean);
begin
  assert queue_count < MQ_DEPTH "miss queue overflow";
  queue[queue_count].req := r;
  queue[queue_count].state := st;
  queue[queue_count].issued := false;
  if st = READY then
    queue[queue_count].result := res;
    queue[queue_count].result_epoch := res_epoch;
  end;
  queue_count := queue_count + 1;
end;

procedure tracker_remove(t : 0..TRK_DEPTH-1);
begin
  for j : 0..TRK_DEPTH-2 do
    if j >= t & j + 1 < tracker_count then
      tracker[j] := tracker[j + 1];
    end;
  end;
  undefine tracker[tracker_count - 1];
  tracker_count := tracker_count - 1;
end;

-- validator restart
procedure validator_restart();
var i : 0..MQ_DEPTH;
begin
  i := validating_index();
  if val_phase != VAL_IDLE then
    assert i < MQ_DEPTH "validator busy without an entry";
    val_phase := VAL_TAG;
    undefine val_tag;
  end;
end;

-- egress entry, where order and ownership are checked

procedure egress(r : Request; grant : boolean);
begin
  assert !older_in_flight(r) "order: request leaves ahead of an older one of its key";

  assert fifo_count[r.src] < EG_DEPTH "egress overflow";
  fifo[r.src][fifo_count[r.src]].req := r;
  fifo[r.src][fifo_count[r.src]].grant := grant;
  fifo_count[r.src] := fifo_count[r.src] + 1;

  assert trk_reserved > 0 "egress without a tracker reservation";
  trk_reserved := trk_reserved - 1;
  if grant then
    assert !revoked[r.handle] "ownership: revoked capability granted after done";
    assert tracker_count < TRK_DEPTH "tracker overflow";
    tracker[tracker_count].src := r.src;
    tracker[tracker_count].id := r.id;
    tracker[tracker_count].handle := r.handle;
    tracker[tracker_count].marked := busy & in_range[r.handle];
    tracker[tracker_count].received := false;
    tracker_count := tracker_count + 1;
  end;
end;

-- memory store presented as a tag change notice
procedure tag_store(h : Handle; value : boolean);
var i : 0..MQ_DEPTH;
begin
  mem_tag[h] := value;
  if value then
    seen_set[h] := true;
  else
    seen_clear[h] := true;
  end;
  stores := stores + 1;

  line_valid[h] := false;
  undefine line_bit[h];
  if fill.phase != FILL_IDLE & fill.handle = h then
    fill.dropped := true;
  end;

  i := validating_index();
  if i < MQ_DEPTH & queue[i].req.handle = h & val_phase != VAL_TAG then
    validator_restart();
  end;
end;

-- commit of the oldest lookup of a source
procedure commit(s : Source; compare_now : boolean);
var r : Request;
var hit : boolean;
begin
  r := lane[s][0].req;
  hit := lane[s][0].hit & !lane[s][0].hazard & !compare_now & lane[s][0].epoch = epoch;
  assert !hit | cache_valid[r.handle] "order: hit on an entry invalidated before its commit";
  assert !(A1 & hit & compare_now) "late change 1: hit on an entry invalidated in its commit cycle";

  for j : Seq do
    if j + 1 < lane_count[s] then
      lane[s][j] := lane[s][j + 1];
    end;
  end;
  undefine lane[s][lane_count[s] - 1];
  lane_count[s] := lane_count[s] - 1;

  if hit & !mq_block(s, r.id) then
    egress(r, true);
  elsif hit then
    queue_push(r, READY, RESULT_HIT, epoch);
    trk_reserved := trk_reserved - 1;
  else
    queue_push(r, NEED_VALIDATE, RESULT_HIT, epoch);
    trk_reserved := trk_reserved - 1;
  end;
end;

procedure walk_write();
var i : Handle;
begin
  i := walk_index;
  cache_valid[i] := false;
  for s : Source do
    for j : Seq do
      if j < lane_count[s] then
        if lane[s][j].req.handle = i then
          lane[s][j].hazard := true;
        end;
      end;
    end;
  end;
  walk_index := walk_index + 1;
end;

-- warm start: tags chosen freely, caches hold only what memory holds
ruleset tags : 0..3; cached : 0..3; lines : 0..3 do
startstate "warm"
begin
  for h : Handle do
    mem_tag[h] := (tags >> h) % 2 = 1;
  end;
  for h : Handle do
    pending[h] := false;
    revoked[h] := false;
    stale_ok[h] := false;
    seen_set[h] := mem_tag[h];
    seen_clear[h] := !mem_tag[h];
    cache_valid[h] := mem_tag[h] & (cached >> h) % 2 = 1;
    line_valid[h] := (lines >> h) % 2 = 1;
    if line_valid[h] then
      line_bit[h] := mem_tag[h];
    else
      undefine line_bit[h];
    end;
    undefine in_range[h];
  end;
  stores := 0;
  for s : Source do
    issued[s] := 0;
    lane_count[s] := 0;
    fifo_count[s] := 0;
    credit[s] := EG_DEPTH;
  end;
  undefine lane;
  undefine queue;
  queue_count := 0;
  val_phase := VAL_IDLE;
  undefine val_tag;
  fill.phase := FILL_IDLE;
  undefine fill.handle;
  undefine fill.epoch;
  undefine fill.dropped;
  undefine fill.data;
  trk_reserved := 0;
  undefine tracker;
  tracker_count := 0;
  undefine fifo;
  epoch := false;
  gen := false;
  busy := false;
  undefine toggled;
  undefine walk_index;
  flush_active := false;
  undefine flush_index;
  sweeps := 0;
end;
end;

-- admission reserves a queue entry, an egress place and a tracker entry
ruleset s : Source; h : Handle; id : Id do
rule "admit and read"
  issued[s] < REQUESTS & credit[s] > 0 & tracker_room()
  & queue_count + lanes_total() < MQ_DEPTH & !mq_block(s, id)
==>
begin
  lane[s][lane_count[s]].req.src := s;
  lane[s][lane_count[s]].req.seq := issued[s];
  lane[s][lane_count[s]].req.id := id;
  lane[s][lane_count[s]].req.handle := h;
  lane[s][lane_count[s]].req.gen := gen;
  lane[s][lane_count[s]].hit := cache_valid[h];
  lane[s][lane_count[s]].hazard := false;
  lane[s][lane_count[s]].epoch := epoch;
  lane_count[s] := lane_count[s] + 1;
  issued[s] := issued[s] + 1;
  credit[s] := credit[s] - 1;
  trk_reserved := trk_reserved + 1;
end;
end;

ruleset s : Source do
rule "commit"
  lane_count[s] > 0
==>
begin
  commit(s, false);
end;

-- the sweep writes the lookup's index in its commit cycle
rule "commit with sweep write"
  lane_count[s] > 0 & busy & !toggled & walk_index < HANDLES
  & cache_valid[walk_index] & in_range[walk_index] & lane[s][0].req.handle = walk_index
==>
begin
  cover "commit cycle write" lane[s][0].hit & !lane[s][0].hazard;
  commit(s, A1);
  walk_write();
end;
end;

-- validator; the flush holds the tag-bit cache from the sweep's start
procedure tag_lookup(h : Handle);
begin
  if flush_active then
    cover "validation waits for the flush" true;
    val_phase := VAL_TAG;
  elsif line_valid[h] then
    val_tag := line_bit[h];
    val_phase := VAL_CAP;
  elsif fill.phase = FILL_IDLE then
    fill.phase := FILL_ISSUED;
    fill.handle := h;
    fill.epoch := epoch;
    fill.dropped := false;
    val_phase := VAL_WAIT_TAG;
  else
    val_phase := VAL_TAG;
  end;
end;

rule "validator takes oldest"
  val_phase = VAL_IDLE & exists i : 0..MQ_DEPTH-1 do i < queue_count & queue[i].state = NEED_VALIDATE end
==>
var found : boolean;
begin
  found := false;
  for i : 0..MQ_DEPTH-1 do
    if !found & i < queue_count & queue[i].state = NEED_VALIDATE then
      queue[i].state := VALIDATING;
      found := true;
      tag_lookup(queue[i].req.handle);
    end;
  end;
end;

-- a restarted validation waits here for the flush and for an old tag-bit read
rule "validator retries tag bit"
  val_phase = VAL_TAG & fill.phase = FILL_IDLE & !flush_active
==>
begin
  tag_lookup(queue[validating_index()].req.handle);
end;

-- the stored copy always equals the presented capability
rule "capability read and result"
  val_phase = VAL_CAP
==>
var i : 0..MQ_DEPTH;
begin
  i := validating_index();
  queue[i].state := READY;
  if val_tag then
    queue[i].result := RESULT_VALID;
  else
    queue[i].result := RESULT_INVALID;
  end;
  queue[i].result_epoch := epoch;
  assert (queue[i].result = RESULT_VALID) = mem_tag[queue[i].req.handle] | stale_ok[queue[i].req.handle]
    "data: validation result differs from memory";
  val_phase := VAL_IDLE;
  undefine val_tag;
end;

-- the mesh stop serves the tag-bit read from memory as it is then
rule "memory serves tag-bit read"
  fill.phase = FILL_ISSUED
==>
begin
  fill.phase := FILL_SERVED;
  fill.data := mem_tag[fill.handle];
end;

rule "tag-bit data"
  fill.phase = FILL_SERVED
==>
var i : 0..MQ_DEPTH;
var h : Handle;
begin
  h := fill.handle;
  i := validating_index();
  if !fill.dropped & fill.epoch = epoch & !flush_active then
    line_valid[h] := true;
    line_bit[h] := fill.data;
    if val_phase = VAL_WAIT_TAG & i < MQ_DEPTH & queue[i].req.handle = h then
      val_tag := fill.data;
      val_phase := VAL_CAP;
    else
      error "tag-bit line returned with no validation waiting";
    end;
  else
    cover "stale tag-bit fill dropped" true;
    if val_phase = VAL_WAIT_TAG then
      error "validation waits on a dropped tag-bit fill";
    end;
  end;
  fill.phase := FILL_IDLE;
  undefine fill.handle;
  undefine fill.epoch;
  undefine fill.dropped;
  undefine fill.data;
end;

-- replay: grant, S1 (install) and commit
ruleset i : 0..MQ_DEPTH-1 do
rule "replay grant"
  i < queue_count & queue[i].state = READY
  & !(exists j : 0..MQ_DEPTH-1 do j < i & same_order(queue[j].req, queue[i].req.src, queue[i].req.id) end)
  & !(exists j : 0..MQ_DEPTH-1 do j < queue_count & queue[j].state = REPLAYING end)
  & tracker_room()
==>
begin
  queue[i].state := REPLAYING;
  queue[i].issued := false;
  trk_reserved := trk_reserved + 1;
end;

rule "replay read"
  i < queue_count & queue[i].state = REPLAYING & !queue[i].issued
==>
begin
  if queue[i].result = RESULT_VALID & queue[i].result_epoch = epoch then
    cache_valid[queue[i].req.handle] := true;
  end;
  queue[i].issued := true;
end;

rule "replay commit"
  i < queue_count & queue[i].issued
==>
var r : Request;
var res : Result;
var h : Handle;
begin
  if queue[i].state != REPLAYING then
    error "replay commit for an entry that is not replaying";
  end;
  r := queue[i].req;
  h := r.handle;
  res := queue[i].result;
  if queue[i].result_epoch = epoch then
    assert res != RESULT_VALID | seen_set[h] "data: replay carries a valid result from an earlier epoch";
    assert res != RESULT_INVALID | seen_clear[h] "data: replay carries an invalid result from an earlier epoch";
    queue_remove(i);
    egress(r, res != RESULT_INVALID);
  else
    cover "replay bounced" true;
    queue[i].state := NEED_VALIDATE;
    queue[i].issued := false;
    undefine queue[i].result;
    undefine queue[i].result_epoch;
    trk_reserved := trk_reserved - 1;
  end;
end;
end;

-- memory side
ruleset s : Source do
rule "memory side accepts"
  fifo_count[s] > 0
==>
var r : Request;
var grant : boolean;
var found : boolean;
begin
  r := fifo[s][0].req;
  grant := fifo[s][0].grant;
  for j : 0..EG_DEPTH-2 do
    if j + 1 < fifo_count[s] then
      fifo[s][j] := fifo[s][j + 1];
    end;
  end;
  undefine fifo[s][fifo_count[s] - 1];
  fifo_count[s] := fifo_count[s] - 1;
  credit[s] := credit[s] + 1;
  if grant then
    found := false;
    for t : 0..TRK_DEPTH-1 do
      if !found & t < tracker_count then
        if tracker[t].src = s & tracker[t].id = r.id & !tracker[t].received then
          tracker[t].received := true;
          found := true;
        end;
      end;
    end;
    if !found then
      error "granted burst leaves without a tracker entry";
    end;
  end;
end;
end;

-- the mesh stop completes a received burst, oldest first per port, direction and ID
ruleset t : 0..TRK_DEPTH-1 do
rule "burst completion"
  t < tracker_count & tracker[t].received
  & !(exists u : 0..TRK_DEPTH-1 do u < t & tracker[u].src = tracker[t].src & tracker[u].id = tracker[t].id end)
==>
var first : 0..TRK_DEPTH;
begin
  first := TRK_DEPTH;
  for u : 0..TRK_DEPTH-1 do
    if first = TRK_DEPTH & u < tracker_count then
      if tracker[u].src = tracker[t].src & tracker[u].id = tracker[t].id then
        first := u;
      end;
    end;
  end;
  if first = TRK_DEPTH | !tracker[first].received then
    error "completion matches no burst that the mesh stop holds";
  end;
  tracker_remove(first);
end;
end;

-- system stores
ruleset h : Handle do
rule "store sets tag"
  stores < STORES & !mem_tag[h] & !revoked[h] & !pending[h] & !(busy & in_range[h])
==>
begin
  tag_store(h, true);
end;

rule "store clears tag"
  stores < STORES & mem_tag[h]
==>
begin
  tag_store(h, false);
  pending[h] := true;
end;

-- a revocation's tag clear that the mesh stop never presents
rule "silent tag clear"
  stores < STORES & mem_tag[h]
==>
begin
  mem_tag[h] := false;
  seen_clear[h] := true;
  stale_ok[h] := true;
  pending[h] := true;
  stores := stores + 1;
end;
end;

-- sweep
rule "sweep start"
  !busy & sweeps < SWEEPS
==>
begin
  epoch := !epoch;
  sweeps := sweeps + 1;
  busy := true;
  toggled := false;
  for h : Handle do
    in_range[h] := pending[h];
    pending[h] := false;
    stale_ok[h] := false;
    seen_set[h] := mem_tag[h];
    seen_clear[h] := !mem_tag[h];
  end;
  for t : 0..TRK_DEPTH-1 do
    if t < tracker_count then
      if in_range[tracker[t].handle] then
        tracker[t].marked := true;
      end;
    end;
  end;
  walk_index := 0;
  flush_active := true;
  flush_index := 0;
  validator_restart();
end;

rule "walk step"
  busy & !toggled & walk_index < HANDLES
==>
begin
  if cache_valid[walk_index] & in_range[walk_index] then
    walk_write();
  else
    walk_index := walk_index + 1;
  end;
end;

rule "tag-bit flush"
  flush_active
==>
begin
  line_valid[flush_index] := false;
  undefine line_bit[flush_index];
  if flush_index = HANDLES - 1 then
    flush_active := false;
    undefine flush_index;
  else
    flush_index := flush_index + 1;
  end;
end;

rule "walk end"
  busy & !toggled & walk_index = HANDLES & !flush_active
==>
begin
  gen := !gen;
  toggled := true;
  undefine walk_index;
end;

rule "sweep done"
  busy & toggled & !old_gen_anywhere() & !fill_old_busy() & !marked_live()
==>
begin
  for t : 0..TRK_DEPTH-1 do
    if t < tracker_count then
      assert !in_range[tracker[t].handle] "ownership: revoked burst live at done";
    end;
  end;
  for s : Source do
    for j : 0..EG_DEPTH-1 do
      if j < fifo_count[s] then
        assert !(fifo[s][j].grant & in_range[fifo[s][j].req.handle]) "ownership: revoked grant waits at egress at done";
      end;
    end;
  end;
  for h : Handle do
    if in_range[h] then
      revoked[h] := true;
      assert !cache_valid[h] "ownership: revoked capability cached at done";
    end;
  end;
  busy := false;
  undefine toggled;
  undefine in_range;
end;

-- a queued miss keeps its place until the memory side takes it
invariant "each channel has EG_DEPTH places from admission to the memory side"
  forall s : Source do
    credit[s] + fifo_count[s] + lane_count[s] + queued(s) = EG_DEPTH
  end;

-- a drained unit may idle, any other state must move
rule "drained"
  lanes_total() = 0 & queue_count = 0 & tracker_count = 0 & !busy
  & (forall s : Source do fifo_count[s] = 0 end)
  & fill.phase = FILL_IDLE & val_phase = VAL_IDLE
==>
begin
end;
