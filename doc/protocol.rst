Protocol models
===============

The credit loop of the ring, the staging and drain set hand-over, the descriptor binding and the
handling of link faults are checked in three Murphi models. The message model holds a ring of engines
and the messages between them. The pipeline model holds the issue logic of one port cycle by cycle, with
its queues, counters and the fixed pipeline behind it. The handshake model holds the ``cfg_ready``
register of one port and the top that offers it accesses. You run all three with ``make model``
(outside CI), or one of them with ``make model-ring-messages``, ``make model-issue-pipeline`` or
``make model-cfg-handshake``. The model checker is the Debian package rumur, and its generated C is
compiled with ``gcc -O2 -mcx16``. A target fails when the checker reports an error, when its summary is
missing, or when it runs past five minutes. ``MODEL_THREADS`` sets the checker's threads (4 by default).
The message model and the handshake model pass. The pipeline model finds a deadlock after a lost flit
and a CRC failure, so ``make model`` fails (see `Open points`_).

``make model-counterexample`` runs ten variants, each made from a model by a checked edit, and passes
only when the checker reports the expected error. Output goes to ``build/model/`` unless you set
``MODEL_DIR``.

Message model
-------------

``protocol/ring_messages.m`` holds a ring of three engines. Three is the smallest ring in which first,
middle and last hops all occur. With two engines there is no middle hop, and the deadlock of an
over-long ring step is hidden because a last hop needs no transmit credit.

Each engine runs three jobs in order, one ring step each: it originates its own job (first hop), forwards
the job of its upstream neighbour (middle hop), and finishes the job of the engine two places upstream
(last hop). Job numbers equal the number of the engine that originated them.

The model holds, per engine:

* the fill channel, which writes a descriptor into the pending FIFO (two entries) and then the job's
  staging packet into the next staging set
* two staging sets, owned by the fill side or the reduction side, streamed in order into a prefetch
  queue of two words
* the pending descriptors, the active job and its issue count
* the numbers of the last two jobs that ended with an error, whether it discards their flits, and the
  number of the job that last completed
* whether a middle-hop job that ended with an error still sends its remaining flits, whether a link
  restart has still to end the active job, and whether the wait limit is armed
* the receive queue of C entries and the receive path state (restarting or up) with its ready flag
* the transmit credit count and the synchronized downstream ready, whether the count waits after a
  transmit reset, whether ready has been seen low since, and whether the downstream engine has still
  to lose its lock
* two drain sets, owned by the reduction side or the drain channel, and the drain credits held
* the link to the downstream engine (an ordered channel of flits) and the return path to the upstream
  engine (an ordered channel of credit toggles and ready changes)

Every flit carries its job number, its flit index, the number of engines that have reduced it, a
poison flag (both scales 0xFF) and its CRC result. A CRC-failed flit keeps its true job and index apart
from the header that the receiver reads. Every staging word carries its job number, its word index and
the first-word flag.

A run holds at most one fault, and it hits engine 0 or its incoming link. The ring is symmetric under
rotation, so this stands for a fault at any engine. The fault is one of these, in any state:

* a link restart (a lost lock or a receive reset), which empties the queue with no credit toggles, drops
  the flits still on the link, ends an active middle- or last-hop job with an error and arms the wait
  limit
* a transmit reset, which clears the transmit credit count until ready has been seen low and rising
  again. The downstream engine then loses its lock before the next flit is sent, which stands for the
  period of zero words.
* a flit that arrives with a failed CRC, its header read correctly
* a flit whose type field is hit (``LINK_LOSS``), which the receiver drops as an idle flit. It returns
  no credit, so the upstream engine runs one credit short until the next link restart, and it arms the
  wait limit.

The switch ``CRC_HEADER`` adds a fault that the passing run leaves out (see `Open points`_), a
CRC-failed flit whose header reads as any job and index.

Any flit that enters the receive queue disarms the wait limit. The limit fires only once the flit that
the waiting job expects can no longer come, that is, when the upstream engine has passed it and it is
not on the link. This stands for 4,096 core cycles outlasting every delay of a flit that is still on its
way.

Sizes
~~~~~

=====================  ==========  ===================================
Item                   Model       Design
=====================  ==========  ===================================
Engines in the ring    3           4 ports, any ring
Receive queue, C       2           12
Ring step (passing)    C - 1 = 1   C - 1 = 11
Staging sets           2           2
Staging words a flit   1           4
Prefetch queue         2 words     16 words
Drain sets             2           2
Drain set size         1 word      256 words
Drain credit pool      1           16
Jobs per engine        3           any
Flits a job            1           1 to 65535
Faults in a run        1           any
=====================  ==========  ===================================

A job of one flit is never active while it waits for a flit, so the one-flit run cannot show a
restart that cuts a job after its first flit. Jobs of two flits need C = 3, since a ring step holds at
most C - 1 flits. ``make model-ring-two-flit`` runs that size with one fault, a link restart of engine 0
while it runs a middle- or last-hop job. It is left out of ``make model`` because it runs for about ten
minutes. With every kind of fault at any time, the run at C = 3 explored 83 million states in 20
minutes without finishing, so the transmit reset, the CRC failure and the lost flit are checked with
one-flit jobs only. With a restart at any time as the only fault, ``make model-ring-two-flit-any``
finds a deadlock (see `Open points`_). It runs for about 20 minutes.

What it checks
~~~~~~~~~~~~~~

A message that a state does not expect is an error:

* a flit that reaches a full receive queue
* more than C flits on a link
* a credit toggle that would raise the transmit credits above C
* a ready rise or fall that repeats the last one
* a staging word for a full prefetch queue, a drain word for a set that the reduction side does not own,
  or a drain word without a reserved slot
* a drain set handed over with a reserved slot still open

Ownership: a staging set is written only while it is free, and read only while the reduction side owns
it. A drain set is written only by the reduction side and streamed only by the drain channel.

Data: each issue checks that the staging word at the head of the prefetch queue carries the active job and
its issue count, that the first-word flag is set exactly on the job's first word, and that the descriptor
activated by that word is the descriptor of that job. Each drain word without poison is checked for the
number of hops that reduced it (hop number plus one).

Order: drain words of a job must leave in index order, a job must not end early without an error, and no
word of a job may follow its last word.

Errors: a job ends with an error only at an engine that lost one of its flits. A flit is lost to an
engine when its link restart drops it from the queue or the link, when the restart cuts the job while it
is active, when its type field is hit, or when a CRC-failed flit is discarded or taken in another flit's
place. A drain word that
carries poison must belong to a job that an engine ended with an error or that took a CRC-failed flit.
A discarded flit whose CRC passed must belong to a job that the engine has already ended.

Credits: while the link is up, no ready change is in flight and the count does not wait after a
transmit reset, the transmit credits, the flits on the link, the flits in the downstream receive queue
and the credit toggles on the way back add up to exactly C. A flit lost to its type field counts with
them until the next reload.

Deadlock: a state in which no rule can fire is an error unless every engine has finished its three jobs,
its drain sets are empty, and every link, receive queue and return path is empty. No engine may be left
waiting on a job, so with the order checks every engine downstream of an error completes the job.

Results
~~~~~~~

=====================================  ======================================  ==========  ===================
Run                                    Configuration                           States      Result
=====================================  ======================================  ==========  ===================
``make model``                         one-flit jobs, one fault                4,818,744   no error, 59 s
``make model-ring-two-flit``           two-flit jobs, a restart in a job       28,260,000  not finished, see
                                                                                           below
``make model-ring-two-flit-any``       two-flit jobs, a restart at any time    65,959,570  deadlock, 1,130 s
(open point)
``ring_step_c`` (counterexample)       ring step C, no fault                   1,259,549   deadlock, 20 s
``ring_no_rest`` (counterexample)      a middle hop sends nothing after an     4,246,347   deadlock, 50 s
                                       error
``ring_no_wait_limit``                 a restart arms no wait limit            3,795,988   deadlock, 41 s
(counterexample)
``ring_loss_no_wait``                  a lost flit arms no wait limit          4,629,715   deadlock, 52 s
(counterexample)
``ring_crc_header`` (open point)       a CRC failure may hit the header        4,944,629   deadlock, 54 s
=====================================  ======================================  ==========  ===================

All runs used four threads, on a machine shared with other work, so the times are rough and the count
of states explored before an error varies a little from run to run. The times are the checker's own.
Generating and compiling the C adds about 40 s to each, and the two-flit run with a restart at any time
took 19.5 minutes in all with 8.4 GB resident. The run of ``make model-ring-two-flit`` on the present
model was stopped by the out-of-memory killer of the shared machine after 524 s, with no error found,
so that configuration is not proved for the present rules.

The ``ring_step_c`` trace is 48 rules long. It ends with every engine at its middle hop, its transmit
credits at 0 and its downstream receive queue full (two flits), so no engine can issue and no credit
can return.

The ``ring_no_rest`` trace (56 rules) starts with a link restart of engine 0, which drops the flits of
its middle-hop job 2 and its last-hop job 1 as they arrive. The wait limit ends both jobs. The
middle-hop job sends nothing more, so engine 1 waits for ever on job 2. The ``ring_no_wait_limit``
trace (53 rules) starts with a transmit reset of engine 0. Engine 1 then loses its lock while the flits
of its middle-hop and last-hop jobs are on the link, and waits for ever on its middle-hop job, because
no later job comes on its link.

The ``ring_loss_no_wait`` trace (54 rules) loses the one flit of job 1, the last job on the link into
engine 0, to its type field. In the ``ring_crc_header`` trace (56 rules) the same flit fails its CRC
and its header names job 2, which engine 0 has just completed, so it is discarded while job 1's
descriptor is pending. In both, engine 0 then waits for ever on job 1.

The ``model-ring-two-flit-any`` trace is 95 rules long. Engine 0 restarts while it runs its first-hop
job. The restart drops both flits of its middle-hop job 2 and the first flit of its last-hop job 1,
which is the last job on its link, and both descriptors are pending. The second flit of job 1 then
enters the queue, which disarms the wait limit. It fails the check of job 2, which has not started,
so the flit is discarded, because it is kept for the next pending job only while the errored job is
active. Job 2 ends with an error and sends its rest, and job 1 then waits with an empty queue for ever.

Decisions
---------

Writing and running the model settled the following rules, which the RTL and the software follow.

1. A ring step originates at most C - 1 flits. With C flits every engine spends all its transmit credits
   on its own first hop, every receive queue fills with the next job's flits, and every middle hop then
   waits for a transmit credit that only a middle hop could return. With C - 1 flits each engine keeps one
   credit, issues one middle-hop flit, and that pop returns a credit upstream. The port does not enforce
   the limit.

2. An rx reset must last until the upstream engine has seen ready fall and every flit that it issued
   before then has arrived (and been dropped). The first run of the model broke this: an engine raised
   ready, was reset, and left reset before its upstream had seen either change. The upstream then took
   the first rise (credits C), issued one flit, took the fall, and took the second rise, reloading C credits
   while its flit was still on the link. That is C + 1 flits against C queue entries. The minimum rx reset
   length of 32 rx cycles (48 ns) must therefore be checked against the upstream flush. The fault is
   closed by two rules together. The upstream engine drops every flit that reaches its transmit buffer
   while its synchronized downstream ready is 0, and gives back the flit's credit and slot. The minimum
   receive reset of 32 receive cycles (48 ns) is longer than the upstream pipeline flush (15 core
   cycles, about 10.6 ns) plus the draining of its 8-flit transmit buffer (about 24 ns at line rate), so
   every flit that left the upstream engine before the restart arrives during the reset and is dropped.
   The pipeline model checks the upstream half of this rule (see `Pipeline model`_).

3. A credit toggle that reaches the upstream engine while its synchronized ready is 0 is ignored. The
   reload to C on the next rising edge of ready replaces it. A lost lock restarts the link in the same
   way as a receive reset: the receive queue is emptied with no credit toggles, ready falls, and ready
   rises again once the deskew has locked again, when the queue is empty. The model's restart stands
   for both.

4. Credit toggles and ready changes from one downstream engine reach the upstream engine in the order in
   which they were sent. Synchronize ``tx_credit[1:0]`` in one ``rse_sync`` so that a change of ready
   never overtakes an earlier credit toggle by more than one cycle.

5. The fill side fills the staging sets strictly in turn (A, B, A and so on) and waits for the set whose
   turn it is, because the port reads them in that order. Each job starts at word 0 of its own STAGE
   packet with the first flag set, and its descriptor is written on the fill channel before that packet.
   A descriptor written after its staging packet can deadlock the fill channel: the packet waits for a
   free set, the set frees only when its words are read, and the first flit needs the descriptor.

6. On a sequence error the head flit that failed the check is discarded if it carries the errored
   job's number. A head flit of another job stays at the head for the next job's check if its index is
   0, or if the errored job was active and the flit names the next pending descriptor's job. That job's
   check then fails on the flit and discards it as its own. Any other flit from the middle of a job is
   discarded. The numbers of the last two jobs that ended with an error are
   held. After the error, every head flit that names a held job is discarded with its credit returned,
   whether its CRC passed or failed, in any cycle and at any hop (also while a first-hop job runs), until
   a flit whose CRC passed and that names no held job reaches the head. A head flit that names the job
   that last completed is discarded in the same way while a next descriptor is pending. The flit that
   the next pending descriptor expects (its job number, index 0) is never discarded, so a job number can
   be reused at once. A CRC-failed head flit that is not discarded is taken as the expected index of the
   job that it meets. If the mismatching flit were always discarded, an upstream engine that ended a job
   early would make the first flit of its next job fail on this engine too. Keeping a flit from the
   middle of the next pending job lets that job see the loss of its first flit when no later flit
   would show it, because the kept flit has already disarmed the wait limit. This covers only an
   errored job that was active (see `Open points`_).

7. ``rx_credit[0]`` toggles at most once every two core cycles, so that discards of several flits in a
   row are not lost in the upstream synchronizer. The model counts every toggle and assumes none is
   lost.

8. A middle-hop job that ends with an error (a sequence mismatch, a link restart or the wait limit)
   still sends its remaining flits downstream, from the index that did not issue to the last, with both
   scales 0xFF. Each takes a transmit credit and needs downstream ready, and the next job starts only
   after the last of them. The downstream engine then completes the job, and the poison reaches the last
   hop as NaN. A last-hop job that ends with an error sends nothing. Without this rule the downstream
   engine waits for a flit that never comes (the ``ring_no_rest`` run).

9. A link restart arms a wait limit of 4,096 core cycles, and so does a dropped flit that is not all
   zeros (a data flit whose type field the link corrupted). A dropped idle flit is all zeros and arms
   nothing. The limit lasts until the next data flit enters the receive queue. A middle- or last-hop job
   that waits that long for its next flit with an empty queue ends with an error as on a mismatch, and
   the limit applies to each job that waits in turn. This ends a job whose flits were lost when no later
   job follows on the link (the ``ring_no_wait_limit`` and ``ring_loss_no_wait`` runs). A flit dropped
   for its type field returns no credit, so the upstream engine runs one credit short until the next
   link restart.

Open points
-----------

* A CRC-failed flit whose job number is hit may name the job that last completed, or a held job, and
  is then discarded (``CRC_HEADER``). It arms no wait limit, so it leaves its job waiting if that is the
  last job that the link carries. If a later job follows on the link, its first flit ends the waiting
  job with a sequence error. If none follows, only a core reset ends it. The passing run leaves this
  fault out, and ``make model-counterexample`` shows it.
* A flit that enters the queue after a loss disarms the wait limit even when its CRC failed, and it is
  then taken in place of the lost flit. When this happens to the last job on a link, the job waits for a
  flit that has already come, and only a core reset ends it. The pipeline model finds this with a lost
  flit and a CRC failure in one run (see `Pipeline model`_), so ``make model`` fails. The message model
  holds one fault a run and cannot show it.
* A restart that takes every flit of a middle- or last-hop job that has not started, and the first flit
  of the last job on the link behind it, leaves the last job waiting (the ``model-ring-two-flit-any``
  trace). Its second flit disarms the wait limit and fails the check of the job before it, which has
  not started, so the flit is discarded although its job is pending. Only a core reset then ends
  the last job.
* Drain credits are reserved against the current drain set. When a set is handed over early at
  ``drain_end`` while the port still holds credits reserved in it, those credits have no slot. The model
  cannot show this because its drain set holds exactly one job. The rule for leftover reservations is
  not settled.
* Left out of the message model: the four staging words and four drain credits of a flit, a core reset
  (its effect on the links is a receive restart and a transmit reset, but the engine's own jobs are
  lost), the transmit buffer slots, the issue pipeline latency, staging latency, lane deskew, framing
  and alignment errors (a lost lock is the model's restart), the error counters, the reuse of a job
  number (every job of a run has its own) and a wait limit that fires while the awaited flit is still
  on its way. The pipeline model covers the transmit buffer slots and the pipeline latency for one port.

Pipeline model
--------------

``protocol/issue_pipeline.m`` holds the issue logic of one port, one core cycle per step of its
``core cycle`` rule. In each cycle the issue decision is taken on the counts held at the start of the
cycle, then the pipeline after issue moves by one stage. Its last stage writes the transmit buffer and
the drain output. Every other rule is the environment, which fires in any order between core cycles.

The model holds:

* the receive queue of C entries, each with the flit's job number, flit index and CRC result
* the prefetch queue of staging words, each with its job number, word index and first-word flag
* the two pending descriptors (job number and hop), the active descriptor and its issue count
* the numbers of the last two jobs that ended with an error, whether it discards their flits, the
  number of the job that last completed, and the job whose remaining flits it still sends
* whether the wait limit is armed and whether it has run out
* the tx credits, the free transmit buffer slots and the drain credits held
* the pipeline after issue as a shift register, each stage empty, a flit (job, index, whether it is
  transmitted, whether it is the job's last), a remaining flit of a job that ended with an error, or
  the error drain word of a job
* the transmit buffer, its open or closed state (tx reset) and the synchronized downstream ready
* whether the tx credit count waits after a tx reset, whether it has seen ready low since, and whether
  the downstream engine has still to lose its lock

The environment writes descriptors in job order, returns staging words in order, delivers upstream
flits against rx credits, grants drain credits, reads the
transmit buffer, returns tx credits, resets the transmit side once and drops downstream ready once. After
the tx reset the downstream engine loses its lock (ready falls and its queue is emptied) before the
transmit side sends another flit, which stands for the zero alignment period. An upstream flit may
fail its CRC or be lost to its type field. A lost flit takes its rx credit for good and arms the wait
limit, and every flit that enters the queue disarms it. The limit runs out only once the upstream stream
has passed the flit that the waiting job expects, as in the message model. Three
jobs of two flits run in each start state, and the 27 start states give every order of first, middle
and last hops. The upstream stream carries the flits of the middle-hop and last-hop jobs only.

Sizes
~~~~~

=============================  ============  ===================================
Item                           Model         Design
=============================  ============  ===================================
Receive queue, C               2             12
Transmit buffer slots          2             8
Staging words a flit           1             4
Prefetch queue                 2 words       16 words
Drain credits a flit           1             4
Drain credit pool              2             16
Pipeline from issue to buffer  3 stages      15 cycles
Jobs a run                     3             any
Flits a job                    2             1 to 65535
Lost flits a run               at most 1     any
CRC failures a run             at most 1     any
tx resets a run                at most 1     any
Ready drops a run              at most 1     any
=============================  ============  ===================================

One staging word and one drain credit stand for the four of each that a flit takes, because the port
takes and gives them four at a time.

What it checks
~~~~~~~~~~~~~~

Ownership and conservation, as invariants in every state:

* free transmit slots, transmitting flits in the pipeline and flits in the transmit buffer add up to
  the slot count, also across the tx reset and the flits dropped while ready is low
* while ready is 1 and the count does not wait, the tx credits, the transmitting flits in the pipeline,
  the transmit buffer and the flits held downstream add up to exactly C, and they never exceed C
* while the count waits after a tx reset it is 0, and ready rises only after it has been seen low
* the drain credit pool at the top, the credits held by the port, the drain words in the pipeline and
  the drain words at the top add up to the pool size
* the rx credits held upstream, the receive queue and the credit of a lost flit add up to C
* an idle descriptor, discard number or pipeline stage holds no value

Data, at every issue: the staging word at the head of the prefetch queue carries the active job and
its issue count, the first-word flag is set exactly on the job's first word, the descriptor activated
by that word is the one written for its job, and a head flit whose CRC passed carries the same job and
index. A CRC-failed flit is taken at the expected index, and when it really belongs elsewhere both jobs
are marked as damaged.

Order: drain words leave in job order and in index order within a job, a job ends with the drain word
of its last flit or with one error word, and the transmit buffer sends flits in issue order (with gaps
for dropped flits). A sequence error is allowed only on a damaged job. In every accepted end state, each
first-hop and middle-hop job that has ended has brought exactly its length in flits to the transmit
buffer, counting those dropped there. A discarded flit whose CRC passed must belong to a job that has
ended.

Stalls: a flit that reaches the end of the pipeline finds a free transmit slot and a drain credit,
because both are reserved at issue. Otherwise the model stops with "issued flit stalls".

Progress: the checker runs with stuttering deadlock detection, because an idle core cycle repeats the
state. A state from which every rule leads back to the same state is an error unless every job has
ended. Apart from
idle cycles, every rule uses up a bounded supply, so every run ends in such a state and the check
amounts to deadlock freedom under any fair environment.
A rumur liveness property was tried first. The state space was explored in 109 s, but the liveness
proof did not finish within the five-minute limit (about 10.7 million of 13.5 million states still
open), so it was replaced by this check.

Results
~~~~~~~

=================================  ====================================  ==========  ===========================
Run                                Configuration                         States      Result
=================================  ====================================  ==========  ===========================
``make model-issue-pipeline``      as above                              7,890,332   deadlock, 34 s (open point)
(as above, ``CRC_FAULTS`` 0)       a lost flit, no CRC failure           12,998,377  no error, 63 s
``early_ready`` (counterexample)   ready rises before the flush          43,225      tx credit conservation
                                                                                     fails, under 1 s
``pipeline_loss_no_wait``          a lost flit arms no wait limit        5,136,398   deadlock, 21 s
(counterexample)
``pipeline_no_rest``               a middle-hop job that ends with an    6,282,610   too few flits sent, 31 s
(counterexample)                   error sends nothing more, no CRC
                                   failure
``no_restore`` (bad input)         dropped flits give back no slot or    133,753     slot conservation fails,
                                   credit                                            ``make`` exits 2
=================================  ====================================  ==========  ===========================

All runs used four threads, so the count of states explored before an error varies a little from run
to run. You run the bad input with
``make model-issue-pipeline PIPELINE_MODEL=build/model/variants/no_restore.m``, which makes the copy
with ``RESTORE_DROPPED`` set to false. The row with ``CRC_FAULTS`` set to 0 was run on a copy of the
model and has no target.

The ``make model-issue-pipeline`` trace is 21 rules long. It runs a middle-hop job followed by two
first-hop jobs. Flit 0 of the middle-hop job is lost to its type field, which arms the wait limit, and
flit 1 arrives with a failed CRC, which disarms it. The job takes flit 1 as its flit 0 and then waits
with an empty queue for a flit that the upstream engine has already sent, and the first-hop jobs behind
it never start.

The ``early_ready`` trace is seven rules long. A first-hop flit issues, ready falls while the flit is
in the pipeline, and ready rises again (credits reloaded to C) before the flit has reached the transmit
buffer. The flit then counts against C on top of the reloaded credits. This is the upstream half of the
reset fault that the message model found, and it is why the downstream reset must outlast the flush.

The ``pipeline_loss_no_wait`` trace (21 rules) runs the same jobs. Flit 0 of the middle-hop job fails
its CRC and flit 1 is lost, and the job waits for ever on flit 1.

The ``pipeline_no_rest`` trace (34 rules) runs a middle-hop job between two first-hop jobs. Its first
flit is lost, its second fails the sequence check, and the job ends with an error having brought none of
its two flits to the transmit buffer.

A CRC-failed flit taken out of place damages the job that owns it as well as the job that takes it.
For example, when job 0 (last hop) loses its second flit and the first flit of job 1 fails its CRC, job
0 takes that flit as its missing one, and the second flit of job 1 then fails the sequence check of
job 1.

Decisions
~~~~~~~~~

These rules were settled for the issue logic, in addition to those of the message model.

1. Downstream ready low stalls the issue of every hop that transmits. A flit that reaches the transmit
   buffer while ready is low, or while the transmit side is in reset, is dropped and counted in
   ``TX_DROPPED``, and its tx credit and slot are given back. Credits given back while ready is low are
   overwritten by the reload to C at the next rise.
2. A tx reset flushes the flits held in the transmit buffer. Their slots are given back and they are
   counted in ``TX_DROPPED`` like the flits dropped at the buffer input. The reset clears the tx credit
   count to 0, and the count loads to C only when ready has been seen low and rises again. Credits given
   back for the flits flushed or dropped while the count waits are not counted, and every
   transmitting issue stalls until the downstream engine has restarted. The transmitter sends a whole
   alignment period of zero words after the reset, so a locked downstream engine always loses its lock.
3. Flits already in the transmit buffer when ready falls are still sent. The downstream receive path,
   which is in reset or searching, drops them, so the buffer's draining time counts in the minimum
   receive reset.
4. On a sequence error the job ends with an error, and its remaining staging words are discarded up to
   the next first-word flag. The discards follow decision 6 of the message model. The two held job
   numbers and the number of the job that last completed are kept apart from the active job, and a
   first-hop issue does not end the discarding.
5. A CRC-failed flit that names a held job while the port discards, or the job that last completed
   while a next descriptor is pending, is discarded like a good one. Any other CRC-failed flit keeps its
   position and is taken as the expected index of the job that it meets. It does not end the
   discarding.
6. The error drain word takes one drain credit and goes through the same fixed pipeline as the drain
   words of the job's issued flits, so the drain output stays in order. A sequence error waits for that
   credit as an issue would.
7. The issue decision uses the counts held at the start of the cycle. A credit or slot given back by a
   drop at the end of the pipeline can be used from the next cycle on.
8. Discarding a flit of an errored job and skipping a staging word of an ended job can happen in the
   same cycle. No flit issues in that cycle.
9. A job whose last flits never arrive ends with an error when the next flit of another job arrives, at
   a link restart of its own engine while it is active, or at the wait limit after a restart or a flit
   lost to its type field. The error at the wait limit goes through the same path as a sequence error,
   with an empty queue and so no flit to discard.
10. The remaining flits of a middle-hop job that ended with an error issue at most one a cycle, each
    with a transmit credit, a transmit slot and downstream ready, and go through the same pipeline as
    issued flits, so the transmit buffer keeps job order. They take no staging word or drain credit and
    write no drain word, and one can issue in a cycle that discards a flit or skips a staging word. The
    next job's first flit waits for the last of them.

What it leaves out
~~~~~~~~~~~~~~~~~~

The pipeline model leaves out the core reset, the link restart of its own port, the job that it ends
and the wait limit that it arms (the message model has them), the CRC-failed flit whose header is hit, the issue enable bit, configuration reads, the header FIFO, the four groups of a flit, and the real
pipeline depth. Ready, credit toggles and the transmit read pointer act at once, without their
synchronizers (the message model keeps their order). Staging requests and their latency, the
requested-word limit of the prefetch queue, alignment words, the counters, the data values, seeds and
user header are not modelled. Every job has two flits, and a run has at most one lost flit, one CRC
failure, one tx reset and one drop of ready.

Handshake model
---------------

``protocol/cfg_handshake.m`` holds the configuration handshake of one port, one core cycle per firing of
its ``core cycle`` rule. In each cycle the top offers its access or leaves ``cfg_valid`` low, and a job
may start and pop a descriptor. The clock edge then updates ``cfg_ready``, the bus register, the count
of pending descriptors and the access that is known to wait.

The model holds ``cfg_ready``, the registered bus (an access taken, refused, or none, and whether it is
a ``DESCRIPTOR`` write), the pending count (0 to 4), and whether an access is known and is a
``DESCRIPTOR`` write. The top holds one access (a ``DESCRIPTOR`` write, or a read or ``CONTROL``
write) until it sees it taken, and offers it again unchanged in any later cycle of its choice. Reads and
``CONTROL`` writes are one kind because ready treats them alike.

``cfg_ready`` is a register. Its next value looks at the access at the pins in the current cycle. The
slots are the pending descriptors, plus a ``DESCRIPTOR`` write in the bus register, plus one taken at
the pins now. A pop counts from the next cycle. An access that is refused becomes known until it is
taken. For an unknown next access ready is 1 when the slots are below 4, a known ``DESCRIPTOR`` write
sees ready 1 only when the slots are below 4, and a known read or ``CONTROL`` write sees ready 1 at any
count.

The checks are:

* no descriptor is pushed while four are pending
* a refused read or ``CONTROL`` write finds ready at 1 in every later cycle, so its next offer is taken
* a refused ``DESCRIPTOR`` write finds ready at 1 once the slots have been below 4 for two cycles, so it
  is taken at its first offer after ready rises, at most two cycles after a pop
* once a refused access has seen ready at 1, ready stays 1 until the access is taken

All offer patterns and job starts are explored, so these hold for every pattern that the interface
allows, ``cfg_valid`` falling between offers included. The model leaves out the write data, the read
data path, the effect of a ``CONTROL`` write and the core reset, and it lets a job start in any cycle
with a descriptor pending, as if issue were always enabled.

=====================================  ==========================================  ======  ==========================
Run                                    Configuration                               States  Result
=====================================  ==========================================  ======  ==========================
``make model-cfg-handshake``           as above                                    56      no error, under 1 s
``cfg_registered_bus``                 ready decided from the registered bus       71      all three ready checks
(counterexample)                       alone                                               fail, under 1 s
``cfg_uncounted`` (counterexample)     a ``DESCRIPTOR`` write taken at the pins    50      fifth descriptor, under
                                       is left out of the slots                            1 s
=====================================  ==========================================  ======  ==========================

``cfg_registered_bus`` counts an unknown access as one descriptor, or two while ready is 1, and sees
a refused access only in the cycle after its offer. It is run with up to 100 errors reported, so that
each check is seen to fail. Its shortest trace (six cycles) takes three ``DESCRIPTOR`` writes, drops
ready at three pending and refuses the fourth although a slot is free. A refused read is refused again
at its next offer, because ready learns of it one cycle late. In a third trace a refused ``DESCRIPTOR``
write sees ready at 1 in a cycle without an offer and at 0 in the next, so a top that
offers only in the cycles at 0 never has it taken.

The ``cfg_uncounted`` trace takes a ``DESCRIPTOR`` write in each of five cycles in a row. Ready stays 1
after the fourth because the write taken at the pins is not yet counted, and the fifth is pushed with
four pending.

Testbench cases
---------------

Each counterexample gives a testbench case.

=======================  =========================================  ==========================================
Case                     Stimulus                                   Expected outcome
=======================  =========================================  ==========================================
``ring_step_limit``      Loop the four ports into a ring. Give      The ring completes every job with no
                         every port a first-hop job of 11 flits,    error. Run again with 12-flit first-hop
                         then a middle-hop job and a last-hop job,  jobs: after 2,000 core cycles every port
                         each of 11 flits, in ring order.           shows 0 tx credits and 12 flits in its
                                                                    receive queue (STATUS), and no middle-hop
                                                                    drain word has left.
``rx_reset_flush``       On a middle-hop port with a full           No receive queue holds more than 12
                         transmit buffer upstream, assert           flits, the upstream STATUS never shows
                         ``rx_rst_n`` for the minimum length,       more than 12 tx credits, and the job on
                         release it, then run a further job.        the reset port ends with drain_error.
``link_start``           After core reset, hold ``tx_credit[1]``    No flit issues while ready is low.
                         low for 100 cycles with issue enabled      STATUS shows 12 tx credits after the
                         and a first-hop job pending, then raise    rise, and the job completes.
                         it.
``ready_drop_flush``     On a first-hop port in mid-job, hold       No flit issues while ready is low.
                         ``tx_credit[1]`` low for 64 core cycles    ``TX_DROPPED`` counts the flits that
                         while flits are in the pipeline, then      reached the buffer, STATUS shows 8 free
                         raise it.                                  tx slots and then 12 tx credits after
                                                                    the rise, and the job goes on.
``tx_reset_mid_job``     Assert ``tx_rst_n`` for its minimum        Flits held in the buffer and flits that
                         length while the transmit buffer holds     reach it in reset are counted in
                         flits, with ready high.                    ``TX_DROPPED``. Free slots return to 8,
                                                                    tx credits are 0 until ready has been
                                                                    low and rises, and a period of zero
                                                                    words precedes the alignment word.
``seq_error_next_job``   Middle-hop job of 2 flits whose second     The job ends with one drain word with
                         flit is lost to a corrupted type field,    drain_end and drain_error, SEQ_ERRORS
                         number with its descriptor and staging.    is 1, the port transmits flit 1 of the
                                                                    job with scales 0xFF and elements 0x7F
                                                                    (not counted in FLITS_ISSUED), and the
                                                                    next job completes with its own first
                                                                    flit.
``lost_last_flit``       As above, with no job after it.            The job ends as above after 4,096 core
                                                                    cycles with an empty queue. The
                                                                    upstream STATUS shows at most 11 tx
                                                                    credits until the next link restart.
``crc_next_to_loss``     Lose the last flit of a job and fail the   The CRC-failed flit is taken as the
                         CRC of the next job's first flit.          missing flit (scales 0xFF), and the
                                                                    next job ends with a sequence error.
``restart_last_job``     Loop the four ports into a ring. Break     The restarted port ends the job with
                         the lock of a middle-hop port while it     drain_error (SEQ_ERRORS 1) and sends
                         runs the last job on its link, after that  its remaining flits with scales 0xFF.
                         job's first flit has issued.
                                                                    The ports downstream complete the job
                                                                    with no error, the last hop drains NaN
                                                                    for those flits, and every port
                                                                    finishes its jobs.
``restart_split_job``    Loop the four ports into a ring with jobs  The middle-hop job ends with a sequence
                         of 2 flits. Break the lock of a port       error on flit 1 of the last job and
                         while it runs its first-hop job, so that   discards it. The last job waits with an
                         both flits of its middle-hop job and flit  empty queue until a core reset (open
                         0 of the last job on its link are          point).
                         dropped, with both descriptors pending.
``loss_then_crc``        Lose flit 0 of a middle-hop job of 2       The job takes flit 1 as flit 0 (scales
                         flits, the last on its link, to a          0xFF) and stays active (STATUS [2]) until
                         corrupted type field, and fail the CRC     a core reset (open point).
                         of its flit 1.
``cfg_offer_pattern``    With four descriptors pending, offer a     The write is taken at its first offer
                         ``DESCRIPTOR`` write every other cycle,    at least two cycles after the pop, and
                         then let a job start. Repeat with a read.  ready stays 1 until then. The read is
                                                                    taken at its second offer.
=======================  =========================================  ==========================================
