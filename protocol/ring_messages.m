-- Ring message model

const
  ENGINES: 3;
  C: 2;
  RING_STEP: C - 1;
  RESET_COVERS_FLUSH: true;
  SEND_REST: true;
  TX_RESET_FAULT: true;
  TX_DROPS: true;
  CRC_FAULT: true;
  CRC_HEADER_READ: false;
  LINK_LOSS: true;
  DAMAGE_FAULT: true;
  STRAY_FAULT: true;
  STRAY_KEPT: false;
  MARKER: true;
  MARKER_CORRECTED: true;
  RECORD_KEPT: true;
  MARKER_BEFORE_KEPT: true;
  MARKER_AHEAD: true;
  KEEP_ANY_PENDING: true;
  PFQ: 2;
  DCR: 1;
  DRAIN_WORDS: RING_STEP;
  STEPS: 3;
  FAULTS: 1;

type
  Engine: 0..ENGINES-1;
  Job: 0..ENGINES-1;
  Step: 0..STEPS;
  FlitIndex: 0..RING_STEP-1;
  FlitCount: 0..RING_STEP;
  Credits: 0..C;
  SetIndex: 0..1;

  -- A CRC-failed or damaged flit keeps its true job and index apart from its header,
  -- which the receiver never reads. A lost flit (type field hit) has a trusted header,
  -- and a damaged flit (type field and another bit hit) is never taken.
  -- A restart marker names the last transmitting flit that its sender issued.
  Flit: record
    marker: boolean;
    named: boolean;
    job: Job;
    index: FlitIndex;
    hops: 0..STEPS;
    poisoned: boolean;
    crc_ok: boolean;
    lost: boolean;
    damaged: boolean;
    stray: boolean;
    true_job: Job;
    true_index: FlitIndex;
  end;

  StageWord: record
    job: Job;
    index: FlitIndex;
    first: boolean;
  end;

  UpstreamEvent: enum { Credit, ReadyRise, ReadyFall };

  StageOwner: enum { StageFree, StageReduce };
  StageSet: record
    owner: StageOwner;
    job: Job;
    read: FlitCount;
  end;

  DrainOwner: enum { DrainReduce, DrainChannel };
  DrainWord: record
    job: Job;
    index: FlitIndex;
    hops: 0..STEPS;
    poisoned: boolean;
    last: boolean;
    failed: boolean;
  end;
  DrainSet: record
    owner: DrainOwner;
    words: 0..DRAIN_WORDS;
    reserved: 0..DRAIN_WORDS;
    data: array [0..DRAIN_WORDS-1] of DrainWord;
  end;

  RxState: enum { RxUp, RxInReset };

  EngineState: record
    -- job sequence
    step: Step;
    active: boolean;
    issued: FlitCount;
    sending_rest: boolean;
    error_due: boolean;
    due_next: FlitCount;
    last_done: Job;

    -- errored jobs held for discards, and the next index that each may still send
    -- (RING_STEP when it sends no more)
    held: array [0..1] of Job;
    held_next: array [0..1] of FlitCount;
    held_count: 0..2;
    discarding: boolean;

    -- losses that a restart marker shows, up to and including its job
    loss_valid: boolean;
    loss_step: Step;
    loss_index: FlitIndex;

    -- last transmitting flit issued, and whether a flit has entered the queue
    sent_valid: boolean;
    sent_job: Job;
    sent_index: FlitIndex;
    kept: boolean;

    -- pending descriptors
    pending: array [0..1] of Job;
    pending_count: 0..2;

    -- receive side
    rx: RxState;
    ready: boolean;
    queue: array [0..C-1] of Flit;
    queue_count: Credits;

    -- transmit side
    tx_credits: Credits;
    ready_seen: boolean;
    tx_wait: boolean;
    low_seen: boolean;
    restart_due: boolean;

    -- checker: jobs of which this engine lost a flit
    lost: array [Job] of boolean;

    -- staging prefetch
    prefetch: array [0..PFQ-1] of StageWord;
    prefetch_count: 0..PFQ;

    -- drain credits held
    drain_credits: 0..DCR;

    -- top: fill script and sets
    fill_position: 0..STEPS;
    stage: array [SetIndex] of StageSet;
    fill_set: SetIndex;
    read_set: SetIndex;
    drain: array [SetIndex] of DrainSet;
    reduce_set: SetIndex;
    channel_set: SetIndex;
    drained: array [Job] of FlitCount;
    drain_done: array [Job] of boolean;
  end;

  -- The link holds up to C data flits and one restart marker.
  Wire: record
    flits: array [0..C] of Flit;
    count: 0..C+1;
  end;

  Returns: record
    events: array [0..C+1] of UpstreamEvent;
    count: 0..C+2;
  end;

var
  engine: array [Engine] of EngineState;
  wire: array [Engine] of Wire;
  back: array [Engine] of Returns;
  faults_left: 0..FAULTS;
  tainted: array [Job] of boolean;

-- Engine e originates job e; at step s it works on job (e - s) mod ENGINES.
function job_of(e: Engine; s: Step): Job;
begin
  return (e + ENGINES - s) % ENGINES;
end;

function step_of(e: Engine; j: Job): 0..ENGINES-1;
begin
  return (e + ENGINES - j) % ENGINES;
end;

function upstream(e: Engine): Engine;
begin
  return (e + ENGINES - 1) % ENGINES;
end;

function downstream(e: Engine): Engine;
begin
  return (e + 1) % ENGINES;
end;

function hop_of(e: Engine): 0..2;
begin
  return engine[e].step;
end;

procedure send_up(e: Engine; event: UpstreamEvent);
var u: Engine;
begin
  u := upstream(e);
  if back[u].count = C + 2 then
    error "upstream event channel overflow";
  end;
  back[u].events[back[u].count] := event;
  back[u].count := back[u].count + 1;
end;

function is_held(e: Engine; j: Job): boolean;
begin
  return (engine[e].held_count >= 1 & engine[e].held[0] = j)
    | (engine[e].held_count = 2 & engine[e].held[1] = j);
end;

function held_may_send(e: Engine; j: Job): boolean;
begin
  return (engine[e].held_count >= 1 & engine[e].held[0] = j
          & engine[e].held_next[0] < RING_STEP)
    | (engine[e].held_count = 2 & engine[e].held[1] = j
       & engine[e].held_next[1] < RING_STEP);
end;

-- The held errored job that takes a CRC-failed flit: the older one that may still
-- send, else the newer one
function crc_owner(e: Engine): 0..2;
begin
  if !engine[e].discarding then
    return 2;
  end;
  for h: 0..1 do
    if h < engine[e].held_count then
      if engine[e].held_next[h] < RING_STEP then
        return h;
      end;
    end;
  end;
  return 2;
end;

procedure stop_held(e: Engine);
begin
  for h: 0..1 do
    if h < engine[e].held_count then
      engine[e].held_next[h] := RING_STEP;
    end;
  end;
end;

-- A trusted flit of a held errored job sets its next index
procedure held_seen(e: Engine; j: Job; index: FlitIndex);
begin
  for h: 0..1 do
    if h < engine[e].held_count then
      if engine[e].held[h] = j then
        engine[e].held_next[h] := index + 1;
      end;
    end;
  end;
end;

-- The job whose restart error is still due is held in the port from the restart on,
-- so a marker that stops the held jobs stops it too.
procedure stop_restarted(e: Engine);
begin
  stop_held(e);
  if engine[e].error_due then
    engine[e].due_next := RING_STEP;
  end;
end;

procedure clear_losses(e: Engine);
begin
  engine[e].loss_valid := false;
  undefine engine[e].loss_step;
  undefine engine[e].loss_index;
end;

-- A job has ended at an engine once its step is past, or while it sends its rest.
function ended(e: Engine; j: Job): boolean;
begin
  return engine[e].step > step_of(e, j)
    | (engine[e].step = step_of(e, j) & engine[e].sending_rest);
end;

function trusted(f: Flit): boolean;
begin
  return f.crc_ok | f.lost;
end;

-- Discarding ends when a trusted flit that names no held job reaches the head.
-- Flits come in order, so no held job sends more after it.
procedure settle(e: Engine);
begin
  if engine[e].discarding & engine[e].queue_count > 0 then
    if trusted(engine[e].queue[0]) & !is_held(e, engine[e].queue[0].job) then
      engine[e].discarding := false;
      stop_held(e);
    end;
  end;
end;

procedure pop_queue(e: Engine);
begin
  if engine[e].queue[0].stray then
    error "stray flit returns a credit";
  end;
  for i: 0..C-2 do
    if i + 1 < engine[e].queue_count then
      engine[e].queue[i] := engine[e].queue[i + 1];
    end;
  end;
  engine[e].queue_count := engine[e].queue_count - 1;
  undefine engine[e].queue[engine[e].queue_count];
  send_up(e, Credit);
  settle(e);
end;

procedure pop_pending(e: Engine);
begin
  if engine[e].pending_count = 2 then
    engine[e].pending[0] := engine[e].pending[1];
  end;
  engine[e].pending_count := engine[e].pending_count - 1;
  undefine engine[e].pending[engine[e].pending_count];
end;

procedure pop_prefetch(e: Engine);
begin
  for i: 0..PFQ-2 do
    if i + 1 < engine[e].prefetch_count then
      engine[e].prefetch[i] := engine[e].prefetch[i + 1];
    end;
  end;
  engine[e].prefetch_count := engine[e].prefetch_count - 1;
  undefine engine[e].prefetch[engine[e].prefetch_count];
end;

function data_on_wire(e: Engine): 0..C+1;
var n: 0..C+1;
begin
  n := 0;
  for i: 0..C do
    if i < wire[e].count then
      if !wire[e].flits[i].marker then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push_wire(e: Engine; out: Flit);
begin
  if wire[e].count = C + 1 | (!out.marker & data_on_wire(e) = C) then
    error "more than C flits on the link";
  end;
  wire[e].flits[wire[e].count] := out;
  wire[e].count := wire[e].count + 1;
end;

procedure pop_wire(u: Engine);
begin
  for i: 0..C-1 do
    if i + 1 < wire[u].count then
      wire[u].flits[i] := wire[u].flits[i + 1];
    end;
  end;
  wire[u].count := wire[u].count - 1;
  undefine wire[u].flits[wire[u].count];
end;

-- Record the last transmitting flit issued, for the next restart marker
procedure record_sent(e: Engine; job: Job; index: FlitIndex);
begin
  engine[e].sent_valid := true;
  engine[e].sent_job := job;
  engine[e].sent_index := index;
end;

-- Send a restart marker after a ready rise. One that would reach a downstream engine
-- still to lose its lock after a transmit reset is left out, because the marker of
-- the next rise names the same flit.
procedure send_marker(e: Engine);
var out: Flit;
begin
  undefine out;
  out.marker := true;
  out.named := engine[e].sent_valid;
  if engine[e].sent_valid then
    out.job := engine[e].sent_job;
    out.index := engine[e].sent_index;
  end;
  if MARKER & !engine[downstream(e)].restart_due then
    push_wire(e, out);
  end;
end;
-- Drain channel: stream a set out at once, checking data and order
procedure drain_out(e: Engine; d: SetIndex);
begin
    for i: 0..DRAIN_WORDS-1 do
      if i < engine[e].drain[d].words then
        alias w: engine[e].drain[d].data[i] do
          if engine[e].drain_done[w.job] then
            error "drain word after its job ended";
          end;
          if w.failed then
            engine[e].drain_done[w.job] := true;
          else
            if w.index != engine[e].drained[w.job] then
              error "drain words out of order";
            end;
            if w.poisoned then
              if !tainted[w.job] then
                error "poisoned drain word of a job with no error and no CRC failure";
              end;
            elsif w.hops != (e + ENGINES - w.job) % ENGINES + 1 then
              error "drain word reduced by the wrong number of hops";
            end;
            engine[e].drained[w.job] := engine[e].drained[w.job] + 1;
            if w.last then
              if engine[e].drained[w.job] != RING_STEP then
                error "job ended early without an error";
              end;
              engine[e].drain_done[w.job] := true;
            end;
          end;
        end;
      end;
    end;
    engine[e].drain[d].owner := DrainReduce;
    engine[e].drain[d].words := 0;
    undefine engine[e].drain[d].data;
    engine[e].channel_set := 1 - d;
end;

-- Write one drain word into the set that the reduction side owns.
procedure write_drain(e: Engine; word: DrainWord);
var d: SetIndex;
begin
  d := engine[e].reduce_set;
  if engine[e].drain[d].owner != DrainReduce then
    error "drain word for a set that the reduction side does not own";
  end;
  if engine[e].drain[d].reserved = 0 then
    error "drain word without a reserved slot";
  end;
  engine[e].drain[d].data[engine[e].drain[d].words] := word;
  engine[e].drain[d].words := engine[e].drain[d].words + 1;
  engine[e].drain[d].reserved := engine[e].drain[d].reserved - 1;
  if engine[e].drain[d].words = DRAIN_WORDS | word.last then
    if engine[e].drain[d].reserved != 0 then
      error "drain set handed over with a reserved slot";
    end;
    engine[e].drain[d].owner := DrainChannel;
    engine[e].reduce_set := 1 - d;
    drain_out(e, d);
  end;
end;

procedure end_job(e: Engine);
begin
  engine[e].active := false;
  engine[e].issued := 0;
  engine[e].step := engine[e].step + 1;
  if engine[e].loss_valid then
    if engine[e].step > engine[e].loss_step then
      clear_losses(e);
    end;
  end;
end;

-- The job of this step waits for its next flit: it is active, or its first
-- staging word and descriptor are in.
function waiting(e: Engine): boolean;
begin
  return engine[e].step < STEPS & hop_of(e) != 0
    & !engine[e].sending_rest & !engine[e].error_due
    & (engine[e].active | (engine[e].prefetch_count > 0 & engine[e].prefetch[0].first
       & engine[e].pending_count > 0));
end;

function expected_index(e: Engine): FlitIndex;
begin
  if engine[e].active then
    return engine[e].issued;
  end;
  return 0;
end;

-- Discard rules: a trusted flit of a held errored job while discarding, and one of
-- the job that last completed while a next descriptor is pending. The good flit 0 of
-- the next pending descriptor is kept. A CRC-failed or damaged flit goes to a held
-- errored job that may still send, and its header is not read.
function discardable(e: Engine): boolean;
begin
  if engine[e].queue_count = 0 then
    return false;
  end;
  alias head: engine[e].queue[0] do
    if !trusted(head) & (!CRC_HEADER_READ | head.damaged) then
      return crc_owner(e) < 2;
    end;
    if engine[e].pending_count > 0 then
      if head.crc_ok & head.job = engine[e].pending[0] & head.index = 0 then
        return false;
      end;
    end;
    if engine[e].discarding & is_held(e, head.job) then
      return trusted(head) | held_may_send(e, head.job);
    end;
    if !isundefined(engine[e].last_done) & head.job = engine[e].last_done
       & engine[e].pending_count > 0 then
      return true;
    end;
    return false;
  end;
end;

-- Exactly the flit that the waiting job expects, with a good CRC
function exact_at_head(e: Engine): boolean;
begin
  return engine[e].queue_count > 0 & engine[e].queue[0].crc_ok
    & engine[e].queue[0].job = job_of(e, engine[e].step)
    & engine[e].queue[0].index = expected_index(e);
end;

-- The job of this step is within the losses that a marker shows
function reached(e: Engine): boolean;
begin
  return engine[e].loss_valid & engine[e].step <= engine[e].loss_step;
end;

-- End the job of this step with an error, as on a sequence mismatch
procedure end_with_error(e: Engine; pop_head: boolean; next_index: FlitCount);
var job: Job;
    word: DrainWord;
begin
  job := job_of(e, engine[e].step);
  if !engine[e].lost[job] then
    error "job ended with an error at an engine that lost none of its flits";
  end;
  if !engine[e].active then
    pop_pending(e);
    pop_prefetch(e);
  end;

  -- hold the errored job
  if engine[e].held_count = 2 then
    engine[e].held[0] := engine[e].held[1];
    engine[e].held_next[0] := engine[e].held_next[1];
    engine[e].held[1] := job;
    engine[e].held_next[1] := next_index;
  else
    engine[e].held[engine[e].held_count] := job;
    engine[e].held_next[engine[e].held_count] := next_index;
    engine[e].held_count := engine[e].held_count + 1;
  end;
  engine[e].discarding := true;
  engine[e].error_due := false;
  undefine engine[e].due_next;
  if pop_head then
    pop_queue(e);
  end;
  settle(e);

  -- error drain word
  engine[e].drain_credits := engine[e].drain_credits - 1;
  word.job := job;
  word.index := 0;
  word.hops := 0;
  word.poisoned := false;
  word.failed := true;
  word.last := true;
  write_drain(e, word);

  -- a middle hop sends the rest of the job downstream
  if hop_of(e) = 1 & SEND_REST then
    engine[e].issued := expected_index(e);
    engine[e].active := false;
    engine[e].sending_rest := true;
    tainted[job] := true;
  else
    end_job(e);
  end;
end;

-- Use a restart marker that names job M, index m, by the marker rules. A job after
-- the held and completed ones is pending or still to be described, and the losses
-- reach up to it either way.
procedure use_marker(e: Engine; m: Flit);
var named_pending: boolean;
    named_step: 0..ENGINES-1;
begin
  if !m.named | (!engine[e].kept & !MARKER_BEFORE_KEPT) then
    return;
  end;
  named_pending := false;
  for p: 0..1 do
    if p < engine[e].pending_count then
      if engine[e].pending[p] = m.job then
        named_pending := true;
      end;
    end;
  end;
  named_step := step_of(e, m.job);

  if engine[e].discarding & is_held(e, m.job) then
    for h: 0..1 do
      if h < engine[e].held_count then
        if engine[e].held[h] = m.job then
          if engine[e].held_next[h] > m.index + 1 then
            error "marker names a flit ahead of one already seen";
          end;
          engine[e].held_next[h] := m.index + 1;
        elsif h = 0 then
          engine[e].held_next[0] := RING_STEP;
        end;
      end;
    end;
  elsif engine[e].error_due & m.job = job_of(e, engine[e].step) then
    stop_held(e);
    engine[e].due_next := m.index + 1;
  elsif !isundefined(engine[e].last_done) & m.job = engine[e].last_done then
    stop_restarted(e);
  elsif named_step > engine[e].step
        | (named_step = engine[e].step & !engine[e].active & !engine[e].sending_rest) then
    if named_pending | MARKER_AHEAD then
      stop_restarted(e);
      engine[e].loss_valid := true;
      engine[e].loss_step := named_step;
      engine[e].loss_index := m.index;
    end;
  else
    error "marker names a job that this engine has passed";
  end;
end;

function done(e: Engine): boolean;
begin
  return engine[e].step = STEPS & engine[e].drain[0].owner = DrainReduce
    & engine[e].drain[1].owner = DrainReduce & engine[e].drain[0].words = 0
    & engine[e].drain[1].words = 0;
end;

function credit_events(e: Engine): 0..C+2;
var n: 0..C+2;
begin
  n := 0;
  for i: 0..C+1 do
    if i < back[e].count then
      if back[e].events[i] = Credit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ready_events(e: Engine): 0..C+2;
var n: 0..C+2;
begin
  n := 0;
  for i: 0..C+1 do
    if i < back[e].count then
      if back[e].events[i] != Credit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  faults_left := FAULTS;
  for j: Job do
    tainted[j] := false;
  end;
  for e: Engine do
    engine[e].step := 0;
    engine[e].active := false;
    engine[e].issued := 0;
    engine[e].sending_rest := false;
    engine[e].error_due := false;
    undefine engine[e].due_next;
    undefine engine[e].last_done;
    undefine engine[e].held;
    undefine engine[e].held_next;
    engine[e].held_count := 0;
    engine[e].discarding := false;
    clear_losses(e);
    engine[e].sent_valid := false;
    undefine engine[e].sent_job;
    undefine engine[e].sent_index;
    engine[e].kept := false;
    undefine engine[e].pending;
    engine[e].pending_count := 0;
    engine[e].rx := RxUp;
    engine[e].ready := false;
    undefine engine[e].queue;
    engine[e].queue_count := 0;
    engine[e].tx_credits := 0;
    engine[e].ready_seen := false;
    engine[e].tx_wait := false;
    engine[e].low_seen := false;
    engine[e].restart_due := false;
    for j: Job do
      engine[e].lost[j] := false;
    end;
    undefine engine[e].prefetch;
    engine[e].prefetch_count := 0;
    engine[e].drain_credits := 0;
    engine[e].fill_position := 0;
    for s: SetIndex do
      engine[e].stage[s].owner := StageFree;
      undefine engine[e].stage[s].job;
      engine[e].stage[s].read := 0;
      engine[e].drain[s].owner := DrainReduce;
      engine[e].drain[s].words := 0;
      engine[e].drain[s].reserved := 0;
      undefine engine[e].drain[s].data;
    end;
    engine[e].fill_set := 0;
    engine[e].read_set := 0;
    engine[e].reduce_set := 0;
    engine[e].channel_set := 0;
    for j: Job do
      engine[e].drained[j] := 0;
      engine[e].drain_done[j] := false;
    end;
    undefine wire[e].flits;
    wire[e].count := 0;
    undefine back[e].events;
    back[e].count := 0;
  end;
end;

-- The ring is symmetric under rotation, so faults hit engine 0 and its
-- incoming link only.
ruleset e: Engine do

  -- Fill channel: a descriptor, then its job's staging packet into the next set
  rule "fill job"
    engine[e].fill_position < STEPS & engine[e].pending_count < 2
    & engine[e].stage[engine[e].fill_set].owner = StageFree
  ==>
  var s: SetIndex;
  begin
    engine[e].pending[engine[e].pending_count] := job_of(e, engine[e].fill_position);
    engine[e].pending_count := engine[e].pending_count + 1;
    s := engine[e].fill_set;
    engine[e].stage[s].owner := StageReduce;
    engine[e].stage[s].job := job_of(e, engine[e].fill_position);
    engine[e].stage[s].read := 0;
    engine[e].fill_set := 1 - s;
    engine[e].fill_position := engine[e].fill_position + 1;
  end;

  -- Staging words return in order; their latency is left out
  rule "stage word"
    engine[e].prefetch_count < PFQ
    & engine[e].stage[engine[e].read_set].owner = StageReduce
  ==>
  var s: SetIndex;
  begin
    s := engine[e].read_set;
    engine[e].prefetch[engine[e].prefetch_count].job := engine[e].stage[s].job;
    engine[e].prefetch[engine[e].prefetch_count].index := engine[e].stage[s].read;
    engine[e].prefetch[engine[e].prefetch_count].first := engine[e].stage[s].read = 0;
    engine[e].prefetch_count := engine[e].prefetch_count + 1;
    engine[e].stage[s].read := engine[e].stage[s].read + 1;
    if engine[e].stage[s].read = RING_STEP then
      engine[e].stage[s].owner := StageFree;
      undefine engine[e].stage[s].job;
      engine[e].stage[s].read := 0;
      engine[e].read_set := 1 - s;
    end;
  end;

  -- Drain credits against free, unreserved slots
  rule "drain credit"
    engine[e].drain_credits < DCR
    & engine[e].drain[engine[e].reduce_set].owner = DrainReduce
    & engine[e].drain[engine[e].reduce_set].words
      + engine[e].drain[engine[e].reduce_set].reserved < DRAIN_WORDS
  ==>
  begin
    engine[e].drain[engine[e].reduce_set].reserved
      := engine[e].drain[engine[e].reduce_set].reserved + 1;
    engine[e].drain_credits := engine[e].drain_credits + 1;
  end;

  -- Link: a flit or marker arrives at the downstream engine. A receive path in reset
  -- or searching drops both.
  rule "flit arrives"
    wire[upstream(e)].count > 0
  ==>
  var u: Engine;
  begin
    u := upstream(e);
    alias arriving: wire[u].flits[0] do
      if engine[e].rx = RxInReset then
        if !arriving.marker then
          engine[e].lost[arriving.job] := true;
        end;
      elsif arriving.marker then
        use_marker(e, arriving);
      else
        if engine[e].queue_count = C then
          error "flit arrives at a full receive queue";
        end;
        engine[e].queue[engine[e].queue_count] := arriving;
        engine[e].queue_count := engine[e].queue_count + 1;
        engine[e].kept := true;
        settle(e);
      end;
    end;
    pop_wire(u);
  end;

  -- Link error: a data flit arrives with a failed CRC. Its header is never read, so
  -- it is left undefined unless the variant reads it.
  ruleset seen_job: Job; seen_index: FlitIndex do
    rule "flit arrives with a failed CRC"
      CRC_FAULT & faults_left > 0 & e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
      & !wire[upstream(e)].flits[0].marker
      & (CRC_HEADER_READ | (seen_job = 0 & seen_index = 0))
    ==>
    var u: Engine;
    begin
      u := upstream(e);
      faults_left := faults_left - 1;
      if engine[e].queue_count = C then
        error "flit arrives at a full receive queue";
      end;
      alias entry: engine[e].queue[engine[e].queue_count] do
        undefine entry;
        entry.marker := false;
        if CRC_HEADER_READ then
          entry.job := seen_job;
          entry.index := seen_index;
        end;
        entry.poisoned := true;
        entry.crc_ok := false;
        entry.lost := false;
        entry.damaged := false;
        entry.stray := false;
        entry.true_job := wire[u].flits[0].job;
        entry.true_index := wire[u].flits[0].index;
      end;
      engine[e].queue_count := engine[e].queue_count + 1;
      engine[e].kept := true;
      settle(e);
      pop_wire(u);
    end;
  end;

  -- Link error: a data flit whose type field is hit enters the queue as a lost flit,
  -- its header trusted
  rule "flit lost to its type field"
    LINK_LOSS & faults_left > 0 & e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
    & !wire[upstream(e)].flits[0].marker
  ==>
  var u: Engine;
  begin
    u := upstream(e);
    faults_left := faults_left - 1;
    if engine[e].queue_count = C then
      error "flit arrives at a full receive queue";
    end;
    engine[e].lost[wire[u].flits[0].job] := true;
    alias entry: engine[e].queue[engine[e].queue_count] do
      entry := wire[u].flits[0];
      undefine entry.hops;
      undefine entry.poisoned;
      entry.crc_ok := false;
      entry.lost := true;
      entry.true_job := wire[u].flits[0].job;
      entry.true_index := wire[u].flits[0].index;
    end;
    engine[e].queue_count := engine[e].queue_count + 1;
    engine[e].kept := true;
    settle(e);
    pop_wire(u);
  end;

  -- Link error: a data flit whose type field and another bit are hit enters the queue
  -- as a damaged flit. It used a credit, its header is not read, and it is never taken.
  rule "flit arrives with its type field and another bit hit"
    DAMAGE_FAULT & faults_left > 0 & e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
    & !wire[upstream(e)].flits[0].marker
  ==>
  var u: Engine;
  begin
    u := upstream(e);
    faults_left := faults_left - 1;
    if engine[e].queue_count = C then
      error "flit arrives at a full receive queue";
    end;
    engine[e].lost[wire[u].flits[0].job] := true;
    alias entry: engine[e].queue[engine[e].queue_count] do
      undefine entry;
      entry.marker := false;
      entry.crc_ok := false;
      entry.lost := false;
      entry.damaged := true;
      entry.stray := false;
      entry.true_job := wire[u].flits[0].job;
      entry.true_index := wire[u].flits[0].index;
    end;
    engine[e].queue_count := engine[e].queue_count + 1;
    engine[e].kept := true;
    settle(e);
    pop_wire(u);
  end;

  -- Link error: a restart marker with one bit hit. The receiver corrects it, so it acts
  -- as an intact marker. Every marker into engine 0 may be hit. The variant drops it
  -- like a stray flit.
  rule "marker arrives with one bit hit"
    e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
    & wire[upstream(e)].flits[0].marker
  ==>
  begin
    if MARKER_CORRECTED then
      use_marker(e, wire[upstream(e)].flits[0]);
    end;
    pop_wire(upstream(e));
  end;

  -- Link error: a bit error in an idle slot. The receiver removes the stray flit
  -- without a credit. The variant keeps it as a lost flit with any header.
  ruleset stray_job: Job; stray_index: FlitIndex do
    rule "stray flit in an idle slot"
      STRAY_FAULT & faults_left > 0 & e = 0 & engine[e].rx = RxUp & engine[e].ready
      & (STRAY_KEPT | (stray_job = 0 & stray_index = 0))
    ==>
    begin
      faults_left := faults_left - 1;
      if STRAY_KEPT then
        if engine[e].queue_count = C then
          error "flit arrives at a full receive queue";
        end;
        alias entry: engine[e].queue[engine[e].queue_count] do
          undefine entry;
          entry.marker := false;
          entry.job := stray_job;
          entry.index := stray_index;
          entry.crc_ok := false;
          entry.lost := true;
          entry.damaged := false;
          entry.stray := true;
        end;
        engine[e].queue_count := engine[e].queue_count + 1;
        engine[e].kept := true;
        settle(e);
      end;
    end;
  end;

  -- Link: credit and ready events reach the upstream engine
  rule "upstream event"
    back[e].count > 0
  ==>
  begin
    switch back[e].events[0]
    case Credit:
      if !engine[e].ready_seen | engine[e].tx_wait then
        -- Toggles that land while ready is low, or while the count waits after a
        -- transmit reset, are overwritten by the reload.
      elsif engine[e].tx_credits = C then
        error "credit returned beyond C";
      else
        engine[e].tx_credits := engine[e].tx_credits + 1;
      end;
    case ReadyRise:
      if engine[e].ready_seen then
        error "ready rises twice";
      end;
      if engine[e].tx_wait & !engine[e].low_seen then
        error "credits reloaded before ready was seen low";
      end;
      engine[e].ready_seen := true;
      engine[e].tx_credits := C;
      engine[e].tx_wait := false;
      engine[e].low_seen := false;
      send_marker(e);
    case ReadyFall:
      if !engine[e].ready_seen then
        error "ready falls twice";
      end;
      engine[e].ready_seen := false;
      engine[e].low_seen := engine[e].tx_wait;
    end;
    for i: 0..C do
      if i + 1 < back[e].count then
        back[e].events[i] := back[e].events[i + 1];
      end;
    end;
    back[e].count := back[e].count - 1;
    undefine back[e].events[back[e].count];
  end;

  -- Receive path: ready rises once it is up and locked again
  rule "ready rises"
    engine[e].rx = RxUp & !engine[e].ready
  ==>
  begin
    if engine[e].queue_count != 0 then
      error "ready rises with flits queued";
    end;
    engine[e].ready := true;
    send_up(e, ReadyRise);
  end;

  -- Link restart (a lost lock or a receive reset) in any step: the queue is emptied
  -- with no credit toggles, ready falls and an active job ends with an error. A
  -- restart after a transmit reset waits for the flits that left the transmit
  -- buffer, which arrive ahead of the zero words.
  rule "link restart"
    ((faults_left > 0 & e = 0) | (engine[e].restart_due & wire[upstream(e)].count = 0))
    & engine[e].rx = RxUp & engine[e].ready
  ==>
  begin
    if engine[e].restart_due then
      engine[e].restart_due := false;
    else
      faults_left := faults_left - 1;
    end;
    engine[e].rx := RxInReset;
    engine[e].ready := false;
    for i: 0..C-1 do
      if i < engine[e].queue_count then
        if !engine[e].queue[i].stray then
          engine[e].lost[engine[e].queue[i].true_job] := true;
        end;
      end;
    end;
    undefine engine[e].queue;
    engine[e].queue_count := 0;
    send_up(e, ReadyFall);
    if engine[e].step < STEPS & hop_of(e) != 0 & engine[e].active & !engine[e].error_due then
      engine[e].lost[job_of(e, engine[e].step)] := true;
      engine[e].error_due := true;
      engine[e].due_next := engine[e].issued;
    end;
  end;

  -- The reset must outlast the upstream flush, or stale flits land after ready rises.
  rule "link restart ends"
    engine[e].rx = RxInReset
    & (!RESET_COVERS_FLUSH
       | (!engine[upstream(e)].ready_seen & ready_events(upstream(e)) = 0
          & wire[upstream(e)].count = 0))
  ==>
  begin
    engine[e].rx := RxUp;
  end;

  -- Transmit reset: the count clears and waits for ready low and rising again, and
  -- the downstream engine loses its lock before another flit is sent. The flits and
  -- the marker still in the transmit buffer (the last ones on the link) are dropped.
  ruleset dropped: 0..C+1 do
    rule "tx reset"
      TX_RESET_FAULT & faults_left > 0 & e = 0 & (dropped = 0 | (TX_DROPS & dropped <= wire[e].count))
    ==>
    begin
      faults_left := faults_left - 1;
      engine[e].tx_credits := 0;
      engine[e].tx_wait := true;
      engine[e].low_seen := !engine[e].ready_seen;
      engine[downstream(e)].restart_due := true;

      -- The record of the last transmitting flit is kept for the next marker. The
      -- variant clears it, as a core and transmit reset together once did.
      if !RECORD_KEPT then
        engine[e].sent_valid := false;
        undefine engine[e].sent_job;
        undefine engine[e].sent_index;
      end;

      for i: 0..C do
        if i + dropped >= wire[e].count & i < wire[e].count then
          if !wire[e].flits[i].marker then
            engine[downstream(e)].lost[wire[e].flits[i].job] := true;
          end;
        end;
      end;
      for i: 1..C+1 do
        if i <= dropped then
          wire[e].count := wire[e].count - 1;
          undefine wire[e].flits[wire[e].count];
        end;
      end;
    end;
  end;

  -- Receive queue: discard by the discard rules, with the credit returned
  rule "discard flit"
    discardable(e)
  ==>
  var owner: 0..2;
  begin
    alias head: engine[e].queue[0] do
      if trusted(head) then
        if head.crc_ok & !ended(e, head.job) then
          error "flit of a job still to run is discarded";
        end;
        if engine[e].discarding then
          held_seen(e, head.job, head.index);
        end;
      elsif CRC_HEADER_READ & !head.damaged then
        engine[e].lost[head.true_job] := true;
      else
        -- count the flit as the next one of the held job that may still send
        owner := crc_owner(e);
        if head.true_job != engine[e].held[owner]
           | head.true_index != engine[e].held_next[owner] then
          engine[e].lost[head.true_job] := true;
        end;
        engine[e].held_next[owner] := engine[e].held_next[owner] + 1;
      end;
    end;
    pop_queue(e);
  end;

  -- Issue one flit by the hop rule
  rule "issue"
    engine[e].step < STEPS & !engine[e].sending_rest & !engine[e].error_due
    & engine[e].prefetch_count > 0 & engine[e].drain_credits > 0
    & (engine[e].active | (engine[e].prefetch[0].first & engine[e].pending_count > 0))
    & (hop_of(e) = 2 | (engine[e].tx_credits > 0 & engine[e].ready_seen
       & !engine[downstream(e)].restart_due))
    & (hop_of(e) = 0 | (engine[e].queue_count > 0 & !discardable(e)
       & !engine[e].queue[0].lost & !engine[e].queue[0].damaged
       & (!reached(e) | exact_at_head(e))
       & (!engine[e].queue[0].crc_ok
          | (engine[e].queue[0].job = job_of(e, engine[e].step)
             & engine[e].queue[0].index = engine[e].issued))))
  ==>
  var job: Job;
      out: Flit;
      word: DrainWord;
  begin
    job := job_of(e, engine[e].step);

    -- activate the next descriptor
    if !engine[e].active then
      if engine[e].pending[0] != job then
        error "descriptor activated by another job's first word";
      end;
      pop_pending(e);
      engine[e].active := true;
    end;

    -- check the staging word against the flit
    if engine[e].prefetch[0].job != job | engine[e].prefetch[0].index != engine[e].issued then
      error "flit reduced with another flit's staging word";
    end;
    if engine[e].prefetch[0].first != (engine[e].issued = 0) then
      error "first-word flag out of place";
    end;
    pop_prefetch(e);

    -- take the incoming flit; a CRC-failed one is taken at the expected index
    undefine out;
    out.marker := false;
    out.job := job;
    out.index := engine[e].issued;
    out.crc_ok := true;
    out.lost := false;
    out.damaged := false;
    out.stray := false;
    out.true_job := job;
    out.true_index := engine[e].issued;
    if hop_of(e) = 0 then
      out.hops := 1;
      out.poisoned := false;
    else
      alias head: engine[e].queue[0] do
        if !head.crc_ok then
          tainted[job] := true;
          if head.true_job != job | head.true_index != engine[e].issued then
            engine[e].lost[head.true_job] := true;
          end;
        end;
        out.poisoned := head.poisoned;
        if head.poisoned then
          undefine out.hops;
        else
          out.hops := head.hops + 1;
        end;
      end;
      pop_queue(e);

      -- an exact flit after a marker shows that the losses are behind it
      if engine[e].loss_valid then
        clear_losses(e);
      end;
    end;

    -- transmit
    if hop_of(e) != 2 then
      engine[e].tx_credits := engine[e].tx_credits - 1;
      push_wire(e, out);
      record_sent(e, job, out.index);
    end;

    -- drain word
    engine[e].drain_credits := engine[e].drain_credits - 1;
    word.job := job;
    word.index := out.index;
    word.poisoned := out.poisoned;
    if out.poisoned then
      undefine word.hops;
    else
      word.hops := out.hops;
    end;
    word.failed := false;
    word.last := engine[e].issued + 1 = RING_STEP;
    write_drain(e, word);

    engine[e].issued := engine[e].issued + 1;
    if engine[e].issued = RING_STEP then
      if hop_of(e) != 0 then
        engine[e].last_done := job;
      end;
      end_job(e);
    end;
  end;

  -- Sequence error on a good flit that is not the expected one, or on a lost flit.
  -- The flit is discarded if it names the failing job. A flit of another job stays
  -- for the next check if its index is 0 or it names a pending job behind the
  -- failing one.
  rule "sequence error"
    waiting(e) & engine[e].drain_credits > 0 & !reached(e)
    & engine[e].queue_count > 0 & !discardable(e)
    & (engine[e].queue[0].lost
       | (engine[e].queue[0].crc_ok
          & (engine[e].queue[0].job != job_of(e, engine[e].step)
             | engine[e].queue[0].index != expected_index(e))))
  ==>
  var job: Job;
      names_pending: boolean;
      first_behind: 0..2;
      next_index: FlitCount;
  begin
    job := job_of(e, engine[e].step);
    first_behind := engine[e].active ? 0 : 1;
    names_pending := false;
    alias head: engine[e].queue[0] do
      for p: 0..1 do
        if p >= first_behind & p < engine[e].pending_count then
          if head.job = engine[e].pending[p] & (KEEP_ANY_PENDING | engine[e].active) then
            names_pending := true;
          end;
        end;
      end;

      -- a trusted flit of the job sets its next index, one of another job shows its end
      if head.job = job then
        next_index := head.index + 1;
      else
        next_index := RING_STEP;
      end;
      end_with_error(e, head.job = job | (head.index != 0 & !names_pending), next_index);
    end;
  end;

  -- A damaged flit fails the check of the job that meets it, whatever its header, and
  -- is discarded as that job's expected flit. Within a marker's losses the job ends
  -- without reading it, and it stays for the job after them.
  rule "damaged flit at the check"
    waiting(e) & engine[e].drain_credits > 0
    & engine[e].queue_count > 0 & engine[e].queue[0].damaged & !discardable(e)
    & !(reached(e) & engine[e].rx = RxUp)
  ==>
  begin
    end_with_error(e, true, expected_index(e) + 1);
  end;

  -- Restart error: the job that was active at a link restart ends, and may still send
  -- from its next index unless a marker has settled it
  rule "restart error"
    engine[e].error_due & engine[e].drain_credits > 0
  ==>
  begin
    end_with_error(e, false, engine[e].due_next);
  end;

  -- Marker losses: a job up to the marker's ends at its check without reading a flit,
  -- unless its exact flit is at the head
  rule "marker loss"
    reached(e) & engine[e].rx = RxUp & waiting(e) & engine[e].drain_credits > 0
    & !exact_at_head(e) & !discardable(e)
  ==>
  var next_index: FlitCount;
  begin
    if engine[e].step = engine[e].loss_step then
      next_index := engine[e].loss_index + 1;
    else
      next_index := RING_STEP;
    end;
    end_with_error(e, false, next_index);
  end;

  -- A middle hop that ended a job with an error sends its remaining flits,
  -- poisoned, with transmit credits only
  rule "send rest"
    engine[e].sending_rest & engine[e].tx_credits > 0 & engine[e].ready_seen
    & !engine[downstream(e)].restart_due
  ==>
  var out: Flit;
  begin
    undefine out;
    out.marker := false;
    out.job := job_of(e, engine[e].step);
    out.index := engine[e].issued;
    out.poisoned := true;
    out.crc_ok := true;
    out.lost := false;
    out.damaged := false;
    out.stray := false;
    out.true_job := out.job;
    out.true_index := out.index;
    engine[e].tx_credits := engine[e].tx_credits - 1;
    push_wire(e, out);
    record_sent(e, out.job, out.index);
    engine[e].issued := engine[e].issued + 1;
    if engine[e].issued = RING_STEP then
      engine[e].sending_rest := false;
      end_job(e);
    end;
  end;

  -- Staging words of an ended job are dropped up to the next first word
  rule "skip staging word"
    engine[e].prefetch_count > 0 & !engine[e].prefetch[0].first & !engine[e].active
  ==>
  begin
    pop_prefetch(e);
  end;

end;

-- Quiescent end: every engine has finished its steps and every flit is used
rule "finished"
  forall e: Engine do
    done(e) & back[e].count = 0 & wire[e].count = 0 & engine[e].queue_count = 0
  end
==>
begin
end;

invariant "tx credits never exceed C"
  forall e: Engine do
    engine[e].tx_credits <= C
  end;

invariant "credits, link and queue hold exactly C"
  forall e: Engine do
    !engine[e].ready_seen | engine[e].tx_wait | !engine[downstream(e)].ready
    | ready_events(e) > 0
    | engine[e].tx_credits + data_on_wire(e) + engine[downstream(e)].queue_count
      + credit_events(e) = C
  end;

invariant "a staging set is written only while free"
  forall e: Engine do
    forall s: SetIndex do
      engine[e].stage[s].owner = StageFree -> isundefined(engine[e].stage[s].job)
    end
  end;
