-- Ring message model

const
  ENGINES: 3;
  C: 2;
  RING_STEP: C - 1;
  RESET_COVERS_FLUSH: true;
  SEND_REST: true;
  TX_RESET_FAULT: true;
  TX_DROPS: false;
  CRC_FAULT: true;
  CRC_HEADER: true;
  LINK_LOSS: true;
  QUEUE_REACH: true;
  COUNT_IN_FLIGHT: true;
  KEEP_ANY_PENDING: true;
  TAKE_CRC_DONE: true;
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

  -- A CRC-failed flit keeps its true job and index apart from the header that
  -- the receiver reads. A lost flit (type field hit) fails its CRC too.
  Flit: record
    job: Job;
    index: FlitIndex;
    hops: 0..STEPS;
    poisoned: boolean;
    crc_ok: boolean;
    lost: boolean;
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
    last_done: Job;

    -- errored jobs held for discards, and whether each may still send flits
    held: array [0..1] of Job;
    may_send: array [0..1] of boolean;
    held_count: 0..2;
    discarding: boolean;

    -- last flit in, and the last flit known lost at a link restart
    last_in_job: Job;
    last_in_index: FlitIndex;
    reach_valid: boolean;
    reach_step: Step;
    reach_index: FlitIndex;
    counting: boolean;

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

  Wire: record
    flits: array [0..C-1] of Flit;
    count: 0..C;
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
  return (engine[e].held_count >= 1 & engine[e].held[0] = j & engine[e].may_send[0])
    | (engine[e].held_count = 2 & engine[e].held[1] = j & engine[e].may_send[1]);
end;

-- A held errored job has sent its last flit
procedure sent_last(e: Engine; j: Job);
begin
  for h: 0..1 do
    if h < engine[e].held_count then
      if engine[e].held[h] = j then
        engine[e].may_send[h] := false;
      end;
    end;
  end;
end;

-- The restart losses take the last flit of job j
function reach_covers(e: Engine; j: Job): boolean;
begin
  return engine[e].reach_valid
    & (step_of(e, j) < engine[e].reach_step
       | (step_of(e, j) = engine[e].reach_step & engine[e].reach_index = RING_STEP - 1));
end;

procedure covered_by_reach(e: Engine);
begin
  for h: 0..1 do
    if h < engine[e].held_count then
      if reach_covers(e, engine[e].held[h]) then
        engine[e].may_send[h] := false;
      end;
    end;
  end;
end;

procedure clear_reach(e: Engine);
begin
  engine[e].reach_valid := false;
  engine[e].counting := false;
  undefine engine[e].reach_step;
  undefine engine[e].reach_index;
end;

-- Count one flit dropped after a lost lock, in job order by the jobs' lengths. Flits
-- come in order, so the count lands on the true flit.
procedure count_in_flight(e: Engine; dropped: Flit);
begin
  if engine[e].reach_index + 1 < RING_STEP then
    engine[e].reach_index := engine[e].reach_index + 1;
  else
    engine[e].reach_step := engine[e].reach_step + 1;
    engine[e].reach_index := 0;
  end;
  engine[e].reach_valid := true;
  if engine[e].reach_step != step_of(e, dropped.job) | engine[e].reach_index != dropped.index then
    error "in-flight count reaches another flit than the one dropped";
  end;
  covered_by_reach(e);
end;

-- A job has ended at an engine once its step is past, or while it sends its rest.
function ended(e: Engine; j: Job): boolean;
begin
  return engine[e].step > step_of(e, j)
    | (engine[e].step = step_of(e, j) & engine[e].sending_rest);
end;

-- Discarding ends when a CRC-good flit that names no held job reaches the head.
procedure settle(e: Engine);
begin
  if engine[e].discarding & engine[e].queue_count > 0 then
    if engine[e].queue[0].crc_ok & !is_held(e, engine[e].queue[0].job) then
      engine[e].discarding := false;
    end;
  end;
end;

procedure pop_queue(e: Engine);
begin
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

procedure push_wire(e: Engine; out: Flit);
begin
  if wire[e].count = C then
    error "more than C flits on the link";
  end;
  wire[e].flits[wire[e].count] := out;
  wire[e].count := wire[e].count + 1;
end;

procedure pop_wire(u: Engine);
begin
  for i: 0..C-2 do
    if i + 1 < wire[u].count then
      wire[u].flits[i] := wire[u].flits[i + 1];
    end;
  end;
  wire[u].count := wire[u].count - 1;
  undefine wire[u].flits[wire[u].count];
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
  if engine[e].reach_valid & !engine[e].counting then
    if engine[e].step > engine[e].reach_step then
      clear_reach(e);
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

-- Discard rules: flits of a held errored job while discarding (a CRC-failed one only
-- while that job may still send), and good flits of the job that last completed while
-- a next descriptor is pending. The good flit 0 of the next pending descriptor is kept.
function discardable(e: Engine): boolean;
begin
  if engine[e].queue_count = 0 then
    return false;
  end;
  alias head: engine[e].queue[0] do
    if engine[e].pending_count > 0 then
      if head.crc_ok & head.job = engine[e].pending[0] & head.index = 0 then
        return false;
      end;
    end;
    if engine[e].discarding & is_held(e, head.job) then
      return head.crc_ok | held_may_send(e, head.job);
    end;
    if !isundefined(engine[e].last_done) & head.job = engine[e].last_done
       & engine[e].pending_count > 0 then
      return head.crc_ok | (!TAKE_CRC_DONE & !head.lost);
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

-- The job of this step is within the losses of a link restart
function reached(e: Engine): boolean;
begin
  return engine[e].reach_valid & engine[e].step <= engine[e].reach_step;
end;

-- End the job of this step with an error, as on a sequence mismatch
procedure end_with_error(e: Engine; pop_head: boolean; may_send: boolean);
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
    engine[e].may_send[0] := engine[e].may_send[1];
    engine[e].held[1] := job;
    engine[e].may_send[1] := may_send & !reach_covers(e, job);
  else
    engine[e].held[engine[e].held_count] := job;
    engine[e].may_send[engine[e].held_count] := may_send & !reach_covers(e, job);
    engine[e].held_count := engine[e].held_count + 1;
  end;
  engine[e].discarding := true;
  engine[e].error_due := false;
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
    undefine engine[e].last_done;
    undefine engine[e].held;
    undefine engine[e].may_send;
    engine[e].held_count := 0;
    engine[e].discarding := false;
    undefine engine[e].last_in_job;
    undefine engine[e].last_in_index;
    clear_reach(e);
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

  -- Link: flit arrives at the downstream engine
  rule "flit arrives"
    wire[upstream(e)].count > 0
  ==>
  var u: Engine;
  begin
    u := upstream(e);
    if engine[e].rx = RxInReset then
      engine[e].lost[wire[u].flits[0].job] := true;
      if engine[e].counting then
        count_in_flight(e, wire[u].flits[0]);
      end;
    else
      if engine[e].queue_count = C then
        error "flit arrives at a full receive queue";
      end;
      engine[e].queue[engine[e].queue_count] := wire[u].flits[0];
      engine[e].queue_count := engine[e].queue_count + 1;
      engine[e].last_in_job := wire[u].flits[0].job;
      engine[e].last_in_index := wire[u].flits[0].index;
      settle(e);
    end;
    pop_wire(u);
  end;

  -- Link error: a flit arrives with a failed CRC, and with any header if the
  -- fault may hit the header
  ruleset seen_job: Job; seen_index: FlitIndex do
    rule "flit arrives with a failed CRC"
      CRC_FAULT & faults_left > 0 & e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
      & (CRC_HEADER | (seen_job = wire[upstream(e)].flits[0].job
                       & seen_index = wire[upstream(e)].flits[0].index))
    ==>
    var u: Engine;
    begin
      u := upstream(e);
      faults_left := faults_left - 1;
      if engine[e].queue_count = C then
        error "flit arrives at a full receive queue";
      end;
      alias entry: engine[e].queue[engine[e].queue_count] do
        entry.job := seen_job;
        entry.index := seen_index;
        undefine entry.hops;
        entry.poisoned := true;
        entry.crc_ok := false;
        entry.lost := false;
        entry.true_job := wire[u].flits[0].job;
        entry.true_index := wire[u].flits[0].index;
      end;
      engine[e].queue_count := engine[e].queue_count + 1;
      engine[e].last_in_job := seen_job;
      engine[e].last_in_index := seen_index;
      settle(e);
      pop_wire(u);
    end;
  end;

  -- Link error: a flit whose type field is hit enters the queue as a lost flit, its
  -- header read correctly
  rule "flit lost to its type field"
    LINK_LOSS & faults_left > 0 & e = 0 & wire[upstream(e)].count > 0 & engine[e].rx = RxUp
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
    engine[e].last_in_job := wire[u].flits[0].job;
    engine[e].last_in_index := wire[u].flits[0].index;
    settle(e);
    pop_wire(u);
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

  -- Link restart (a lost lock) in any step: the queue is emptied with no credit
  -- toggles, ready falls and an active job ends with an error. The restart losses
  -- reach up to the last flit in when the queue held flits, and the flits dropped
  -- before the relock are counted on from there. A restart after a transmit reset
  -- waits for the flits that left the transmit buffer, which arrive ahead of the
  -- zero words.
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
        if engine[e].queue[i].crc_ok then
          engine[e].lost[engine[e].queue[i].job] := true;
        else
          engine[e].lost[engine[e].queue[i].true_job] := true;
        end;
      end;
    end;

    -- take the last flit in as the start of the losses
    if isundefined(engine[e].last_in_job) then
      engine[e].reach_step := 0;
      engine[e].reach_index := RING_STEP - 1;
    else
      engine[e].reach_step := step_of(e, engine[e].last_in_job);
      engine[e].reach_index := engine[e].last_in_index;
    end;
    engine[e].reach_valid := QUEUE_REACH & engine[e].queue_count > 0;
    engine[e].counting := COUNT_IN_FLIGHT;
    covered_by_reach(e);

    undefine engine[e].queue;
    engine[e].queue_count := 0;
    send_up(e, ReadyFall);
    if engine[e].step < STEPS & hop_of(e) != 0 & engine[e].active then
      engine[e].lost[job_of(e, engine[e].step)] := true;
      engine[e].error_due := true;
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
    engine[e].counting := false;
    if !reached(e) then
      clear_reach(e);
    end;
  end;

  -- Transmit reset: the count clears and waits for ready low and rising again, and
  -- the downstream engine loses its lock before another flit is sent. With TX_DROPS
  -- the flits still in the transmit buffer (the last ones on the link) are dropped,
  -- which the downstream engine cannot count.
  ruleset dropped: 0..C do
    rule "tx reset"
      TX_RESET_FAULT & faults_left > 0 & e = 0 & (dropped = 0 | (TX_DROPS & dropped <= wire[e].count))
    ==>
    begin
      faults_left := faults_left - 1;
      engine[e].tx_credits := 0;
      engine[e].tx_wait := true;
      engine[e].low_seen := !engine[e].ready_seen;
      engine[downstream(e)].restart_due := true;
      for i: 0..C-1 do
        if i + dropped >= wire[e].count & i < wire[e].count then
          engine[downstream(e)].lost[wire[e].flits[i].job] := true;
        end;
      end;
      for i: 1..C do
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
  begin
    alias head: engine[e].queue[0] do
      if head.crc_ok then
        if !ended(e, head.job) then
          error "flit of a job still to run is discarded";
        end;
        if head.index = RING_STEP - 1 then
          sent_last(e, head.job);
        end;
      else
        engine[e].lost[head.true_job] := true;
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
       & !engine[e].queue[0].lost & (!reached(e) | exact_at_head(e))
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
    out.job := job;
    out.index := engine[e].issued;
    out.crc_ok := true;
    out.lost := false;
    undefine out.true_job;
    undefine out.true_index;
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

      -- an exact flit after a restart shows that the losses are behind it
      if engine[e].reach_valid & !engine[e].counting then
        clear_reach(e);
      end;
    end;

    -- transmit
    if hop_of(e) != 2 then
      engine[e].tx_credits := engine[e].tx_credits - 1;
      push_wire(e, out);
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
      engine[e].last_done := job;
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
      may_send: boolean;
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

      -- a good flit of another job, or the job's own last flit, shows its end
      may_send := head.lost | (head.job = job & head.index != RING_STEP - 1);
      end_with_error(e, head.job = job | (head.index != 0 & !names_pending), may_send);
    end;
  end;

  -- Restart error: the job that was active at a link restart ends
  rule "restart error"
    engine[e].error_due & engine[e].drain_credits > 0
  ==>
  begin
    end_with_error(e, false, true);
  end;

  -- Restart losses: after the relock, a job within them ends at its check without
  -- reading a flit, unless its exact flit is at the head
  rule "restart loss"
    reached(e) & engine[e].rx = RxUp & waiting(e) & engine[e].drain_credits > 0
    & !exact_at_head(e)
  ==>
  var may_send: boolean;
  begin
    may_send := true;
    if engine[e].queue_count > 0 then
      if engine[e].queue[0].crc_ok & engine[e].queue[0].job != job_of(e, engine[e].step) then
        may_send := false;
      end;
    end;
    end_with_error(e, false, may_send);
  end;

  -- A middle hop that ended a job with an error sends its remaining flits,
  -- poisoned, with transmit credits only
  rule "send rest"
    engine[e].sending_rest & engine[e].tx_credits > 0 & engine[e].ready_seen
    & !engine[downstream(e)].restart_due
  ==>
  var out: Flit;
  begin
    out.job := job_of(e, engine[e].step);
    out.index := engine[e].issued;
    undefine out.hops;
    out.poisoned := true;
    out.crc_ok := true;
    out.lost := false;
    undefine out.true_job;
    undefine out.true_index;
    engine[e].tx_credits := engine[e].tx_credits - 1;
    push_wire(e, out);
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
    | engine[e].tx_credits + wire[e].count + engine[downstream(e)].queue_count
      + credit_events(e) = C
  end;

invariant "a staging set is written only while free"
  forall e: Engine do
    forall s: SetIndex do
      engine[e].stage[s].owner = StageFree -> isundefined(engine[e].stage[s].job)
    end
  end;
