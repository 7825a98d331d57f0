-- Issue pipeline model

const
  C: 2;
  TXB: 2;
  PFQ: 2;
  DCR: 2;
  PIPE: 3;
  JOBS: 3;
  LENGTH: 2;
  LOSSES: 1;
  CRC_FAULTS: 1;
  RESTARTS: 0;
  DROP_RUN: 3;
  TX_RESETS: 1;
  READY_DROPS: 0;
  FLUSH_BEFORE_READY: true;
  RESTORE_DROPPED: true;
  SEND_REST: true;
  LOST_FLIT_QUEUED: true;
  DAMAGED_FLIT_QUEUED: true;
  DAMAGED_READ_IN_LOSSES: false;
  KEEP_ANY_PENDING: true;
  MARKER: true;
  MARKER_CORRECTED: true;

type
  JobNumber: 0..JOBS-1;
  JobPosition: 0..JOBS;
  Index: 0..LENGTH-1;
  IssueCount: 0..LENGTH;
  Sequence: 0..JOBS*LENGTH;
  Hop: enum { FirstHop, MiddleHop, LastHop };

  -- The port never reads the header of a CRC-failed or damaged entry, and only the
  -- checks do.
  RxEntry: record
    job: JobNumber;
    index: Index;
    crc_ok: boolean;
    lost: boolean;
    damaged: boolean;
  end;

  StageWord: record
    job: JobNumber;
    index: Index;
    first: boolean;
  end;

  Descriptor: record
    job: JobNumber;
    hop: Hop;
  end;

  StageKind: enum { Empty, FlitStage, RestStage, ErrorStage };
  PipeStage: record
    kind: StageKind;
    job: JobNumber;
    index: Index;
    transmit: boolean;
    last: boolean;
  end;

  TxEntry: record
    job: JobNumber;
    index: Index;
  end;

var
  -- job plan, fixed per start state
  plan: array [JobNumber] of Hop;

  -- environment positions and fault budgets
  descriptors_written: JobPosition;
  stage_job: JobPosition;
  stage_index: Index;
  upstream_job: JobPosition;
  upstream_index: Index;
  upstream_credits: 0..C;
  losses_left: 0..LOSSES;
  crc_faults_left: 0..CRC_FAULTS;
  restarts_left: 0..RESTARTS;
  tx_resets_left: 0..TX_RESETS;
  ready_drops_left: 0..READY_DROPS;
  damaged: array [JobNumber] of boolean;

  -- receive queue
  queue: array [0..C-1] of RxEntry;
  queue_count: 0..C;

  -- prefetch queue
  prefetch: array [0..PFQ-1] of StageWord;
  prefetch_count: 0..PFQ;

  -- descriptors
  pending: array [0..1] of Descriptor;
  pending_count: 0..2;
  active: boolean;
  active_descriptor: Descriptor;
  issued: IssueCount;
  jobs_ended: JobPosition;
  sending_rest: boolean;
  rest_job: JobNumber;
  last_done: JobNumber;

  -- errored jobs held for discards, and the next index that each may still send
  -- (LENGTH when it sends no more)
  held: array [0..1] of JobNumber;
  held_next: array [0..1] of IssueCount;
  held_count: 0..2;
  discarding: boolean;

  -- link restart of this port: the error of the job active at it, the marker on its
  -- way, and the losses that the marker shows up to and including its job
  error_due: boolean;
  due_next: IssueCount;
  marker_due: boolean;
  sent_valid: boolean;
  sent_job: JobNumber;
  sent_index: Index;
  loss_valid: boolean;
  loss_job: JobNumber;
  loss_index: Index;

  -- credits and slots
  tx_credits: 0..C;
  tx_slots: 0..TXB;
  drain_credits: 0..DCR;

  -- pipeline after issue and transmit buffer
  pipe: array [0..PIPE-1] of PipeStage;
  tx_buffer: array [0..TXB-1] of TxEntry;
  tx_buffer_count: 0..TXB;
  tx_open: boolean;
  ready: boolean;
  tx_wait: boolean;
  low_seen: boolean;
  restart_due: boolean;

  -- downstream engine and top
  downstream_held: 0..C;
  drain_pool: 0..DCR;
  drain_at_top: 0..DCR;

  -- checkers
  drain_job: JobPosition;
  drain_index: Index;
  sent_floor: Sequence;
  transmitted: array [JobNumber] of IssueCount;
  end_marker: boolean;

-- Count pipeline stages that hold a transmitting flit
function pipe_transmits(): 0..PIPE;
var n: 0..PIPE;
begin
  n := 0;
  for s: 0..PIPE-1 do
    if pipe[s].kind = RestStage then
      n := n + 1;
    elsif pipe[s].kind = FlitStage then
      if pipe[s].transmit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Count pipeline stages that carry a drain word
function pipe_drains(): 0..PIPE;
var n: 0..PIPE;
begin
  n := 0;
  for s: 0..PIPE-1 do
    if pipe[s].kind = FlitStage | pipe[s].kind = ErrorStage then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_stage(var stage: PipeStage);
begin
  stage.kind := Empty;
  undefine stage.job;
  undefine stage.index;
  undefine stage.transmit;
  undefine stage.last;
end;

procedure pop_queue();
begin
  for i: 0..C-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  -- return one rx credit
  if upstream_credits = C then
    error "rx credit returned beyond C";
  end;
  upstream_credits := upstream_credits + 1;
end;

procedure pop_prefetch();
begin
  for i: 0..PFQ-2 do
    if i + 1 < prefetch_count then
      prefetch[i] := prefetch[i + 1];
    end;
  end;
  prefetch_count := prefetch_count - 1;
  undefine prefetch[prefetch_count];
end;

procedure pop_pending();
begin
  if pending_count = 2 then
    pending[0] := pending[1];
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure end_job();
begin
  active := false;
  undefine active_descriptor;
  issued := 0;
end;

-- Move a position of the upstream stream to its next flit, skipping first-hop jobs
procedure advance(var job: JobPosition; var index: Index);
begin
  if index = LENGTH - 1 then
    index := 0;
    job := job + 1;
    while job < JOBS & plan[job] = FirstHop do
      job := job + 1;
    end;
  else
    index := index + 1;
  end;
end;

-- The upstream engine issues its next flit, which its next marker names
procedure advance_upstream();
begin
  sent_valid := true;
  sent_job := upstream_job;
  sent_index := upstream_index;
  advance(upstream_job, upstream_index);
end;

-- Check the drain stream for job order, index order and its end
procedure check_drain(stage: PipeStage);
begin
  if drain_job = JOBS then
    error "drain word after the last job";
  end;
  if stage.job != drain_job then
    error "drain word of another job";
  end;
  if stage.kind = ErrorStage then
    drain_job := drain_job + 1;
    drain_index := 0;
  else
    if stage.index != drain_index then
      error "drain words out of order";
    end;
    if stage.last then
      drain_job := drain_job + 1;
      drain_index := 0;
    else
      drain_index := drain_index + 1;
    end;
  end;
end;

-- Last pipeline stage: transmit buffer write and drain word
procedure retire(stage: PipeStage);
begin
  if stage.kind = RestStage | (stage.kind = FlitStage & stage.transmit) then
    transmitted[stage.job] := transmitted[stage.job] + 1;
    if !tx_open | !ready then
      -- Drop the flit and give back its slot, and its credit unless the count waits
      -- after a tx reset.
      if RESTORE_DROPPED then
        if tx_slots = TXB | (!tx_wait & tx_credits = C) then
          error "dropped flit restores beyond the pool";
        end;
        tx_slots := tx_slots + 1;
        if !tx_wait then
          tx_credits := tx_credits + 1;
        end;
      end;
    else
      if tx_buffer_count = TXB then
        error "issued flit stalls at a full transmit buffer";
      end;
      tx_buffer[tx_buffer_count].job := stage.job;
      tx_buffer[tx_buffer_count].index := stage.index;
      tx_buffer_count := tx_buffer_count + 1;
    end;
  end;

  if stage.kind = FlitStage | stage.kind = ErrorStage then
    if drain_at_top = DCR then
      error "issued flit stalls at the drain output";
    end;
    drain_at_top := drain_at_top + 1;
    check_drain(stage);
  end;
end;

function is_held(j: JobNumber): boolean;
begin
  return (held_count >= 1 & held[0] = j) | (held_count = 2 & held[1] = j);
end;

-- The held errored job that takes a CRC-failed flit: the older one that may still
-- send, else the newer one
function crc_owner(): 0..2;
begin
  if !discarding then
    return 2;
  end;
  for h: 0..1 do
    if h < held_count then
      if held_next[h] < LENGTH then
        return h;
      end;
    end;
  end;
  return 2;
end;

procedure stop_held();
begin
  for h: 0..1 do
    if h < held_count then
      held_next[h] := LENGTH;
    end;
  end;
end;

-- Discard rules: a trusted flit (good CRC or lost) of a held errored job while
-- discarding, and one of the job that last completed while a next descriptor is
-- pending. The good flit 0 of the next pending descriptor is kept. A CRC-failed or
-- damaged flit goes to a held errored job that may still send, and its header is not
-- read.
function discardable(): boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  if !queue[0].crc_ok & !queue[0].lost then
    return crc_owner() < 2;
  end;
  if pending_count > 0 then
    if queue[0].crc_ok & queue[0].job = pending[0].job & queue[0].index = 0 then
      return false;
    end;
  end;
  if discarding & is_held(queue[0].job) then
    return true;
  end;
  return !isundefined(last_done) & queue[0].job = last_done & pending_count > 0;
end;

procedure hold_job(j: JobNumber; next_index: IssueCount);
begin
  if held_count = 2 then
    held[0] := held[1];
    held_next[0] := held_next[1];
    held[1] := j;
    held_next[1] := next_index;
  else
    held[held_count] := j;
    held_next[held_count] := next_index;
    held_count := held_count + 1;
  end;
  discarding := true;
end;

-- A trusted flit of a held errored job sets its next index
procedure held_seen(j: JobNumber; index: Index);
begin
  for h: 0..1 do
    if h < held_count then
      if held[h] = j then
        held_next[h] := index + 1;
      end;
    end;
  end;
end;

-- The job whose restart error is still due is held in the port from the restart on,
-- so a marker that stops the held jobs stops it too.
procedure stop_restarted();
begin
  stop_held();
  if error_due then
    due_next := LENGTH;
  end;
end;

procedure clear_losses();
begin
  loss_valid := false;
  undefine loss_job;
  undefine loss_index;
end;

-- End the job of the cycle with an error: one error drain word, and a middle hop
-- sends the rest of the job
procedure end_with_error(var entering: PipeStage; descriptor: Descriptor; next_index: IssueCount);
begin
  if !damaged[descriptor.job] then
    error "sequence error on a job that lost no flit";
  end;
  hold_job(descriptor.job, next_index);
  drain_credits := drain_credits - 1;
  entering.kind := ErrorStage;
  entering.job := descriptor.job;
  jobs_ended := jobs_ended + 1;
  if loss_valid then
    if descriptor.job >= loss_job then
      clear_losses();
    end;
  end;
  if descriptor.hop = MiddleHop & SEND_REST then
    sending_rest := true;
    rest_job := descriptor.job;
    active := false;
    undefine active_descriptor;
  else
    end_job();
  end;
end;

-- Issue decision of one core cycle; the result enters stage 0
procedure decide(var entering: PipeStage);
var descriptor: Descriptor;
    activating: boolean;
    takes_flit: boolean;
    transmits: boolean;
    busy: boolean;
    keep_next: boolean;
    owner: 0..2;
    next_index: IssueCount;
begin
  clear_stage(entering);
  busy := false;

  -- end the discarding at a trusted flit of no held job
  if discarding & queue_count > 0 then
    if (queue[0].crc_ok | queue[0].lost) & !is_held(queue[0].job) then
      discarding := false;
      stop_held();
    end;
  end;

  -- discard by the discard rules
  if discardable() then
    if queue[0].crc_ok | queue[0].lost then
      if queue[0].crc_ok & queue[0].job >= jobs_ended then
        error "flit of a job still to run is discarded";
      end;
      if discarding then
        held_seen(queue[0].job, queue[0].index);
      end;
    else
      -- count the flit as the next one of the held job that may still send
      owner := crc_owner();
      if queue[0].job != held[owner] | queue[0].index != held_next[owner] then
        damaged[queue[0].job] := true;
      end;
      held_next[owner] := held_next[owner] + 1;
    end;
    pop_queue();
    busy := true;
  end;

  -- skip staging words of an ended job
  if !active & prefetch_count > 0 then
    if !prefetch[0].first then
      pop_prefetch();
      busy := true;
    end;
  end;

  -- send the rest of a middle-hop job that ended with an error
  if sending_rest then
    if ready & tx_credits > 0 & tx_slots > 0 then
      entering.kind := RestStage;
      entering.job := rest_job;
      entering.index := issued;
      entering.transmit := true;
      entering.last := issued + 1 = LENGTH;
      tx_credits := tx_credits - 1;
      tx_slots := tx_slots - 1;
      issued := issued + 1;
      if issued = LENGTH then
        sending_rest := false;
        undefine rest_job;
        issued := 0;
      end;
    end;
    busy := true;
  end;

  -- end the job that was active at a link restart
  if !busy & error_due then
    if drain_credits > 0 then
      end_with_error(entering, active_descriptor, due_next);
      error_due := false;
      undefine due_next;
    end;
    busy := true;
  end;

  -- pick the descriptor for this cycle
  activating := false;
  if busy then
  elsif active then
    descriptor := active_descriptor;
  elsif prefetch_count > 0 & pending_count > 0 then
    descriptor := pending[0];
    activating := true;
  else
    busy := true;
  end;

  if !busy then
    takes_flit := descriptor.hop != FirstHop;
    transmits := descriptor.hop != LastHop;

    -- within the marker's losses a job ends without reading a flit unless its exact
    -- flit is at the head
    if takes_flit & loss_valid & descriptor.job <= loss_job
       & !(queue_count > 0 & queue[0].crc_ok & queue[0].job = descriptor.job
           & queue[0].index = issued) then
      if drain_credits > 0 then
        if activating then
          if prefetch[0].job != descriptor.job then
            error "descriptor bound to another job's first word";
          end;
          pop_pending();
          pop_prefetch();
        end;
        -- a damaged flit at the head is discarded as the job's expected flit
        if DAMAGED_READ_IN_LOSSES & queue_count > 0 & queue[0].damaged then
          pop_queue();
          next_index := issued + 1;
        elsif descriptor.job = loss_job then
          next_index := loss_index + 1;
        else
          next_index := LENGTH;
        end;
        end_with_error(entering, descriptor, next_index);
      end;
      busy := true;

    -- check the head flit against the job: a lost or damaged flit, or a good flit that
    -- is not the expected one, fails it
    elsif takes_flit & queue_count = 0 then
      busy := true;
    elsif takes_flit & (queue[0].lost | queue[0].damaged
          | (queue[0].crc_ok & (queue[0].job != descriptor.job | queue[0].index != issued))) then
      if drain_credits > 0 then
        if activating then
          if prefetch[0].job != descriptor.job then
            error "descriptor bound to another job's first word";
          end;
          pop_pending();
          pop_prefetch();
        end;

        -- keep a flit of a pending job behind the failing one for its own check
        keep_next := false;
        for p: 0..1 do
          if p < pending_count then
            if queue[0].job = pending[p].job & (KEEP_ANY_PENDING | (!activating & p = 0)) then
              keep_next := true;
            end;
          end;
        end;

        -- a damaged flit is the job's expected flit, a trusted flit of the job sets its
        -- next index, and one of another job shows its end
        if queue[0].damaged then
          next_index := issued + 1;
          pop_queue();
        else
          if queue[0].job = descriptor.job then
            next_index := queue[0].index + 1;
          else
            next_index := LENGTH;
          end;
          if queue[0].job = descriptor.job | (queue[0].index != 0 & !keep_next) then
            pop_queue();
          end;
        end;
        end_with_error(entering, descriptor, next_index);
      end;
      busy := true;
    end;
  end;

  -- issue by the hop rule
  if !busy & prefetch_count > 0 & drain_credits > 0
     & (!transmits | (ready & tx_credits > 0 & tx_slots > 0)) then
    if activating then
      if prefetch[0].job != descriptor.job then
        error "descriptor bound to another job's first word";
      end;
      active_descriptor := descriptor;
      active := true;
      issued := 0;
      pop_pending();
    end;

    -- pair the flit with its staging word
    if active_descriptor.job != descriptor.job then
      error "active descriptor is not the job's own";
    end;
    if prefetch[0].job != descriptor.job | prefetch[0].index != issued then
      error "flit reduced with another flit's staging word";
    end;
    if prefetch[0].first != (issued = 0) then
      error "first-word flag out of place";
    end;
    pop_prefetch();

    -- take the incoming flit
    if takes_flit then
      if queue[0].lost then
        error "lost flit taken";
      end;
      if queue[0].damaged then
        error "damaged flit taken";
      end;
      if queue[0].job != descriptor.job | queue[0].index != issued then
        if queue[0].crc_ok then
          error "flit issued against another job's position";
        end;
        -- A CRC-failed flit taken out of place damages the job that owns it.
        damaged[descriptor.job] := true;
        damaged[queue[0].job] := true;
      end;
      pop_queue();
      if loss_valid then
        clear_losses();
      end;
    end;

    -- reserve credits and slot
    drain_credits := drain_credits - 1;
    if transmits then
      tx_credits := tx_credits - 1;
      tx_slots := tx_slots - 1;
    end;

    entering.kind := FlitStage;
    entering.job := descriptor.job;
    entering.index := issued;
    entering.transmit := transmits;
    entering.last := issued + 1 = LENGTH;

    issued := issued + 1;
    if issued = LENGTH then
      if takes_flit then
        last_done := descriptor.job;
      end;
      jobs_ended := jobs_ended + 1;
      end_job();
    end;
  end;
end;

-- Quiescent end
function finished(): boolean;
begin
  if pipe_drains() != 0 | pipe_transmits() != 0 | tx_buffer_count != 0 | sending_rest then
    return false;
  end;
  if drain_job = JOBS then
    return true;
  end;
  return false;
end;

ruleset hop0: Hop; hop1: Hop; hop2: Hop do
  startstate
  begin
    plan[0] := hop0;
    plan[1] := hop1;
    plan[2] := hop2;

    descriptors_written := 0;
    stage_job := 0;
    stage_index := 0;
    upstream_job := 0;
    upstream_index := 0;
    while upstream_job < JOBS & plan[upstream_job] = FirstHop do
      upstream_job := upstream_job + 1;
    end;
    upstream_credits := C;
    losses_left := LOSSES;
    crc_faults_left := CRC_FAULTS;
    restarts_left := RESTARTS;
    tx_resets_left := TX_RESETS;
    ready_drops_left := READY_DROPS;
    for j: JobNumber do
      damaged[j] := false;
    end;

    undefine queue;
    queue_count := 0;
    undefine prefetch;
    prefetch_count := 0;
    undefine pending;
    pending_count := 0;
    active := false;
    undefine active_descriptor;
    issued := 0;
    sending_rest := false;
    undefine rest_job;
    undefine last_done;
    jobs_ended := 0;
    undefine held;
    undefine held_next;
    held_count := 0;
    discarding := false;
    error_due := false;
    undefine due_next;
    marker_due := false;
    sent_valid := false;
    undefine sent_job;
    undefine sent_index;
    clear_losses();

    tx_credits := 0;
    tx_slots := TXB;
    drain_credits := 0;

    for s: 0..PIPE-1 do
      clear_stage(pipe[s]);
    end;
    undefine tx_buffer;
    tx_buffer_count := 0;
    tx_open := true;
    ready := false;
    tx_wait := false;
    low_seen := false;
    restart_due := false;

    downstream_held := 0;
    drain_pool := DCR;
    drain_at_top := 0;

    drain_job := 0;
    drain_index := 0;
    sent_floor := 0;
    for j: JobNumber do
      transmitted[j] := 0;
    end;
    end_marker := false;
  end;
end;

-- Core cycle: issue decision, then the pipeline shifts by one stage
rule "core cycle"
  true
==>
var entering: PipeStage;
    leaving: PipeStage;
begin
  decide(entering);
  leaving := pipe[PIPE-1];
  for s := PIPE-1 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[0] := entering;
  retire(leaving);
end;

-- The checker runs with stuttering deadlock detection, because idle core cycles repeat the state.
-- Toggle a marker in every accepted end state so that only a real deadlock stutters.
rule "finished"
  finished()
==>
begin
  for j: JobNumber do
    if j < drain_job & plan[j] != LastHop & transmitted[j] != LENGTH then
      error "a job that transmits sent fewer flits than its length";
    end;
  end;
  end_marker := !end_marker;
end;

-- Configuration: descriptors in job order
rule "descriptor written"
  descriptors_written < JOBS & pending_count < 2
==>
begin
  pending[pending_count].job := descriptors_written;
  pending[pending_count].hop := plan[descriptors_written];
  pending_count := pending_count + 1;
  descriptors_written := descriptors_written + 1;
end;

-- Staging words in order, latency left out
rule "staging word"
  stage_job < JOBS & prefetch_count < PFQ
==>
begin
  prefetch[prefetch_count].job := stage_job;
  prefetch[prefetch_count].index := stage_index;
  prefetch[prefetch_count].first := stage_index = 0;
  prefetch_count := prefetch_count + 1;
  if stage_index = LENGTH - 1 then
    stage_index := 0;
    stage_job := stage_job + 1;
  else
    stage_index := stage_index + 1;
  end;
end;

-- Upstream flits against rx credits
ruleset crc_ok: boolean do
  rule "flit arrives"
    upstream_job < JOBS & upstream_credits > 0 & !marker_due & (crc_ok | crc_faults_left > 0)
  ==>
  begin
    if queue_count = C then
      error "flit arrives at a full receive queue";
    end;
    queue[queue_count].job := upstream_job;
    queue[queue_count].index := upstream_index;
    queue[queue_count].crc_ok := crc_ok;
    queue[queue_count].lost := false;
    queue[queue_count].damaged := false;
    queue_count := queue_count + 1;
    upstream_credits := upstream_credits - 1;
    if !crc_ok then
      crc_faults_left := crc_faults_left - 1;
    end;
    advance_upstream();
  end;
end;

-- A flit whose type field is hit enters the queue as a lost flit, its header trusted
rule "flit arrives with its type field hit"
  upstream_job < JOBS & upstream_credits > 0 & !marker_due & losses_left > 0
==>
begin
  damaged[upstream_job] := true;
  losses_left := losses_left - 1;
  upstream_credits := upstream_credits - 1;
  if LOST_FLIT_QUEUED then
    if queue_count = C then
      error "flit arrives at a full receive queue";
    end;
    queue[queue_count].job := upstream_job;
    queue[queue_count].index := upstream_index;
    queue[queue_count].crc_ok := false;
    queue[queue_count].lost := true;
    queue[queue_count].damaged := false;
    queue_count := queue_count + 1;
  end;
  advance_upstream();
end;

-- A flit whose type field and another bit are hit enters the queue as a damaged flit,
-- its header not trusted. It shares the budget of type field hits with lost flits.
rule "flit arrives with its type field and another bit hit"
  upstream_job < JOBS & upstream_credits > 0 & !marker_due & losses_left > 0
==>
begin
  damaged[upstream_job] := true;
  losses_left := losses_left - 1;
  upstream_credits := upstream_credits - 1;
  if DAMAGED_FLIT_QUEUED then
    if queue_count = C then
      error "flit arrives at a full receive queue";
    end;
    queue[queue_count].job := upstream_job;
    queue[queue_count].index := upstream_index;
    queue[queue_count].crc_ok := false;
    queue[queue_count].lost := false;
    queue[queue_count].damaged := true;
    queue_count := queue_count + 1;
  end;
  advance_upstream();
end;

-- Link restart of this port (a lost lock after the upstream transmit reset, or a
-- receive reset): the upstream engine drops a run of flits, the queue is emptied with
-- no credits, the upstream count reloads to C at the ready rise, and an active middle
-- or last hop ends with an error. The marker then comes ahead of every later flit.
ruleset run: 0..DROP_RUN do
  rule "link restart"
    restarts_left > 0 & !marker_due
  ==>
  begin
    restarts_left := restarts_left - 1;
    for k: 1..DROP_RUN do
      if k <= run & upstream_job < JOBS then
        damaged[upstream_job] := true;
        advance_upstream();
      end;
    end;
    for i: 0..C-1 do
      if i < queue_count then
        damaged[queue[i].job] := true;
      end;
    end;
    undefine queue;
    queue_count := 0;
    upstream_credits := C;
    if active & active_descriptor.hop != FirstHop then
      damaged[active_descriptor.job] := true;
      error_due := true;
      due_next := issued;
    end;
    marker_due := true;
  end;
end;

-- The restart marker names the last flit that the upstream engine issued. A job after
-- the held and completed ones is pending or still to be described, and the losses
-- reach up to it either way. A marker hit by one bit error is corrected and acts as an
-- intact one, and the variant drops it like a stray flit.
ruleset hit: boolean do
  rule "marker arrives"
    marker_due
  ==>
  begin
    marker_due := false;
    if MARKER & sent_valid & (MARKER_CORRECTED | !hit) then
      if discarding & is_held(sent_job) then
        for h: 0..1 do
          if h < held_count then
            if held[h] = sent_job then
              if held_next[h] > sent_index + 1 then
                error "marker names a flit ahead of one already seen";
              end;
              held_next[h] := sent_index + 1;
            elsif h = 0 then
              held_next[0] := LENGTH;
            end;
          end;
        end;
      elsif error_due & sent_job = active_descriptor.job then
        stop_held();
        due_next := sent_index + 1;
      elsif !isundefined(last_done) & sent_job = last_done then
        stop_restarted();
      elsif sent_job >= jobs_ended & !(active & sent_job = active_descriptor.job) then
        stop_restarted();
        loss_valid := true;
        loss_job := sent_job;
        loss_index := sent_index;
      else
        error "marker names a job that the port has passed";
      end;
    end;
  end;
end;

-- Drain credits from the top
rule "drain credit granted"
  drain_pool > 0 & drain_credits < DCR
==>
begin
  drain_pool := drain_pool - 1;
  drain_credits := drain_credits + 1;
end;

rule "drain word leaves the top"
  drain_at_top > 0
==>
begin
  drain_at_top := drain_at_top - 1;
  drain_pool := drain_pool + 1;
end;

-- Transmit side reads the buffer; after a tx reset it sends zero words until the
-- downstream engine has lost its lock
rule "flit sent"
  tx_open & tx_buffer_count > 0 & !restart_due
==>
var sequence: Sequence;
begin
  sequence := tx_buffer[0].job * LENGTH + tx_buffer[0].index;
  if sequence < sent_floor then
    error "flits sent out of order";
  end;
  sent_floor := sequence + 1;
  for i: 0..TXB-2 do
    if i + 1 < tx_buffer_count then
      tx_buffer[i] := tx_buffer[i + 1];
    end;
  end;
  tx_buffer_count := tx_buffer_count - 1;
  undefine tx_buffer[tx_buffer_count];
  tx_slots := tx_slots + 1;

  -- A downstream receive path in reset drops the flit.
  if ready then
    if downstream_held = C then
      error "more than C flits beyond the transmit buffer";
    end;
    downstream_held := downstream_held + 1;
  end;
end;

-- Downstream pops a flit and returns its credit; not counted while the count waits
rule "tx credit returned"
  ready & downstream_held > 0
==>
begin
  downstream_held := downstream_held - 1;
  if !tx_wait then
    if tx_credits = C then
      error "tx credit returned beyond C";
    end;
    tx_credits := tx_credits + 1;
  end;
end;

-- Link restart: downstream ready falls at its receive reset or lost lock, and its
-- queue is emptied with no credit toggles
rule "downstream ready falls"
  ready & (ready_drops_left > 0 | restart_due)
==>
begin
  ready := false;
  downstream_held := 0;
  if restart_due then
    restart_due := false;
  else
    ready_drops_left := ready_drops_left - 1;
  end;
  low_seen := tx_wait;
end;

-- The downstream restart outlasts the flush of the pipeline and transmit buffer.
rule "downstream ready rises"
  !ready & (!FLUSH_BEFORE_READY | (pipe_transmits() = 0 & tx_buffer_count = 0))
==>
begin
  if tx_wait & !low_seen then
    error "ready rises before the waiting count has seen it low";
  end;
  ready := true;
  tx_credits := C;
  tx_wait := false;
  low_seen := false;
end;

-- Transmit side reset flushes the buffer and clears the credit count, which then
-- waits for ready to be seen low and rise again
rule "tx reset"
  tx_open & tx_resets_left > 0
==>
begin
  tx_open := false;
  tx_resets_left := tx_resets_left - 1;
  if RESTORE_DROPPED then
    tx_slots := tx_slots + tx_buffer_count;
  end;
  undefine tx_buffer;
  tx_buffer_count := 0;
  tx_credits := 0;
  tx_wait := true;
  low_seen := !ready;
  restart_due := ready;
end;

rule "tx reset ends"
  !tx_open
==>
begin
  tx_open := true;
end;

invariant "transmit slots are conserved"
  tx_slots + pipe_transmits() + tx_buffer_count = TXB;

invariant "tx credits are conserved while ready"
  !ready | tx_wait | tx_credits + pipe_transmits() + tx_buffer_count + downstream_held = C;

invariant "no tx credit while the count waits for ready"
  !tx_wait | tx_credits = 0;

invariant "tx credits never exceed C"
  tx_credits + pipe_transmits() + tx_buffer_count + downstream_held <= C;

invariant "drain credits are conserved"
  drain_pool + drain_credits + pipe_drains() + drain_at_top = DCR;

invariant "rx credits are conserved"
  upstream_credits + queue_count = C;

invariant "idle fields are undefined"
  (active | isundefined(active_descriptor.job))
  & (sending_rest | isundefined(rest_job))
  & (error_due | isundefined(due_next))
  & (loss_valid | (isundefined(loss_job) & isundefined(loss_index)))
  & forall h: 0..1 do
      h < held_count | (isundefined(held[h]) & isundefined(held_next[h]))
    end
  & forall s: 0..PIPE-1 do
      pipe[s].kind != Empty | isundefined(pipe[s].job)
    end;

