-- Ring message model

const
  ENGINES: 3;
  C: 2;
  RING_STEP: C - 1;
  RESET_IN_JOB: false;
  RESET_COVERS_FLUSH: true;
  STRICT_END: false;
  PFQ: 2;
  DCR: 1;
  DRAIN_WORDS: RING_STEP;
  STEPS: 3;
  RX_RESETS: 1;

type
  Engine: 0..ENGINES-1;
  Job: 0..ENGINES-1;
  Step: 0..STEPS;
  FlitIndex: 0..RING_STEP-1;
  FlitCount: 0..RING_STEP;
  Credits: 0..C;
  SetIndex: 0..1;

  Flit: record
    job: Job;
    index: FlitIndex;
    hops: 0..STEPS;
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
    discarding: boolean;
    discard_job: Job;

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
  resets_left: 0..1;
  aborted: array [Job] of boolean;

-- Engine e originates job e; at step s it works on job (e - s) mod ENGINES.
function job_of(e: Engine; s: Step): Job;
begin
  return (e + ENGINES - s) % ENGINES;
end;

function upstream(e: Engine): Engine;
begin
  return (e + ENGINES - 1) % ENGINES;
end;

function downstream(e: Engine): Engine;
begin
  return (e + 1) % ENGINES;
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
            if w.hops != (e + ENGINES - w.job) % ENGINES + 1 then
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

function hop_of(e: Engine): 0..2;
begin
  return engine[e].step;
end;

function done(e: Engine): boolean;
begin
  return engine[e].step = STEPS & engine[e].drain[0].owner = DrainReduce
    & engine[e].drain[1].owner = DrainReduce & engine[e].drain[0].words = 0
    & engine[e].drain[1].words = 0;
end;

-- An engine may wait for ever on a job that an engine upstream ended with an error.
function stranded(e: Engine): boolean;
begin
  return engine[e].step < STEPS & aborted[job_of(e, engine[e].step)]
    & engine[e].drain[0].owner = DrainReduce & engine[e].drain[1].owner = DrainReduce;
end;

startstate
begin
  resets_left := RX_RESETS;
  for j: Job do
    aborted[j] := false;
  end;
  for e: Engine do
    engine[e].step := 0;
    engine[e].active := false;
    engine[e].issued := 0;
    engine[e].discarding := false;
    undefine engine[e].discard_job;
    undefine engine[e].pending;
    engine[e].pending_count := 0;
    engine[e].rx := RxUp;
    engine[e].ready := false;
    undefine engine[e].queue;
    engine[e].queue_count := 0;
    engine[e].tx_credits := 0;
    engine[e].ready_seen := false;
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
      aborted[wire[u].flits[0].job] := true;
    else
      if engine[e].queue_count = C then
        error "flit arrives at a full receive queue";
      end;
      engine[e].queue[engine[e].queue_count] := wire[u].flits[0];
      engine[e].queue_count := engine[e].queue_count + 1;
    end;
    for i: 0..C-2 do
      if i + 1 < wire[u].count then
        wire[u].flits[i] := wire[u].flits[i + 1];
      end;
    end;
    wire[u].count := wire[u].count - 1;
    undefine wire[u].flits[wire[u].count];
  end;

  -- Link: credit and ready events reach the upstream engine
  rule "upstream event"
    back[e].count > 0
  ==>
  begin
    switch back[e].events[0]
    case Credit:
      if !engine[e].ready_seen then
        -- Toggles that land while ready is low are overwritten by the reload.
      elsif engine[e].tx_credits = C then
        error "credit returned beyond C";
      else
        engine[e].tx_credits := engine[e].tx_credits + 1;
      end;
    case ReadyRise:
      if engine[e].ready_seen then
        error "ready rises twice";
      end;
      engine[e].ready_seen := true;
      engine[e].tx_credits := C;
    case ReadyFall:
      if !engine[e].ready_seen then
        error "ready falls twice";
      end;
      engine[e].ready_seen := false;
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

  -- Link restart (a receive reset or a lost lock), once in the run: the queue is
  -- emptied with no credit toggles and ready falls
  rule "rx reset"
    resets_left > 0 & engine[e].rx = RxUp & engine[e].ready
    & (RESET_IN_JOB | (engine[e].queue_count = 0 & wire[upstream(e)].count = 0))
  ==>
  begin
    resets_left := 0;
    engine[e].rx := RxInReset;
    engine[e].ready := false;
    for i: 0..C-1 do
      if i < engine[e].queue_count then
        aborted[engine[e].queue[i].job] := true;
      end;
    end;
    for i: 0..C-1 do
      if i < wire[upstream(e)].count then
        aborted[wire[upstream(e)].flits[i].job] := true;
      end;
    end;
    undefine engine[e].queue;
    engine[e].queue_count := 0;
    send_up(e, ReadyFall);
  end;

  -- The reset must outlast the upstream flush, or stale flits land after ready rises.
  rule "rx reset ends"
    engine[e].rx = RxInReset
    & (!RESET_COVERS_FLUSH
       | (!engine[upstream(e)].ready_seen & ready_events(upstream(e)) = 0
          & wire[upstream(e)].count = 0))
  ==>
  begin
    engine[e].rx := RxUp;
  end;

  -- Receive queue: discard the flits of a job that ended with an error
  rule "discard flit"
    engine[e].discarding & engine[e].queue_count > 0
    & engine[e].queue[0].job = engine[e].discard_job
  ==>
  begin
    pop_queue(e);
  end;

  rule "discard ends"
    engine[e].discarding & engine[e].queue_count > 0
    & engine[e].queue[0].job != engine[e].discard_job
  ==>
  begin
    engine[e].discarding := false;
    undefine engine[e].discard_job;
  end;

  -- Issue one flit by the hop rule
  rule "issue"
    engine[e].step < STEPS
    & engine[e].prefetch_count > 0 & engine[e].drain_credits > 0
    & (engine[e].active | (engine[e].prefetch[0].first & engine[e].pending_count > 0))
    & (hop_of(e) = 2 | (engine[e].tx_credits > 0 & engine[e].ready_seen))
    & (hop_of(e) = 0 | (engine[e].queue_count > 0 & !engine[e].discarding
       & engine[e].queue[0].job = job_of(e, engine[e].step)
       & engine[e].queue[0].index = engine[e].issued))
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

    -- take the incoming flit
    out.job := job;
    out.index := engine[e].issued;
    if hop_of(e) = 0 then
      out.hops := 1;
    else
      out.hops := engine[e].queue[0].hops + 1;
      pop_queue(e);
    end;

    -- transmit
    if hop_of(e) != 2 then
      engine[e].tx_credits := engine[e].tx_credits - 1;
      if wire[e].count = C then
        error "more than C flits on the link";
      end;
      wire[e].flits[wire[e].count] := out;
      wire[e].count := wire[e].count + 1;
    end;

    -- drain word
    engine[e].drain_credits := engine[e].drain_credits - 1;
    word.job := job;
    word.index := out.index;
    word.hops := out.hops;
    word.failed := false;
    word.last := engine[e].issued + 1 = RING_STEP;
    write_drain(e, word);

    engine[e].issued := engine[e].issued + 1;
    if engine[e].issued = RING_STEP then
      end_job(e);
    end;
  end;

  -- Sequence error: end the job, keep a flit of another job for the next one
  rule "sequence error"
    engine[e].step < STEPS & hop_of(e) != 0 & engine[e].drain_credits > 0
    & (engine[e].active | (engine[e].prefetch_count > 0 & engine[e].prefetch[0].first
       & engine[e].pending_count > 0))
    & engine[e].queue_count > 0 & !engine[e].discarding
    & (engine[e].queue[0].job != job_of(e, engine[e].step)
       | engine[e].queue[0].index != engine[e].issued)
  ==>
  var job: Job;
      word: DrainWord;
  begin
    job := job_of(e, engine[e].step);
    if !aborted[job] then
      error "sequence error on a job that lost no flit";
    end;
    if !engine[e].active then
      pop_pending(e);
      pop_prefetch(e);
    end;
    engine[e].discarding := true;
    engine[e].discard_job := job;
    if engine[e].queue[0].job = job | engine[e].queue[0].index != 0 then
      pop_queue(e);
    end;
    engine[e].drain_credits := engine[e].drain_credits - 1;
    word.job := job;
    word.index := 0;
    word.hops := 0;
    word.failed := true;
    word.last := true;
    write_drain(e, word);
    end_job(e);
  end;

  -- Staging words of an ended job are dropped up to the next first word
  rule "skip staging word"
    engine[e].prefetch_count > 0 & !engine[e].prefetch[0].first & !engine[e].active
  ==>
  begin
    pop_prefetch(e);
  end;

end;

-- Quiescent end: every engine finished, or left waiting on an aborted job
rule "finished"
  forall e: Engine do
    (done(e) | (!STRICT_END & stranded(e))) & back[e].count = 0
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
    !engine[e].ready_seen | !engine[downstream(e)].ready | ready_events(e) > 0
    | engine[e].tx_credits + wire[e].count + engine[downstream(e)].queue_count
      + credit_events(e) = C
  end;

invariant "a staging set is written only while free"
  forall e: Engine do
    forall s: SetIndex do
      engine[e].stage[s].owner = StageFree -> isundefined(engine[e].stage[s].job)
    end
  end;
