Protocol models
===============

The credit loop of the ring, the staging and drain set hand-over and the descriptor binding are checked
in two Murphi models before their RTL is written. The message model holds a ring of engines and the
messages between them. The pipeline model holds the issue logic of one port cycle by cycle, with its
queues, counters and the fixed pipeline behind it. You run both with ``make model`` (outside CI), or one
of them with ``make model-ring-messages`` or ``make model-issue-pipeline``. The model checker is the
Debian package rumur, and its generated C is compiled with ``gcc -O2 -mcx16``. A target fails when the
checker reports an error, when its summary is missing, or when it runs past five minutes.

``make model-counterexample`` runs three variants, each made from a model by one edit, and passes only
when the checker reports the expected error. Output goes to ``build/model/``.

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
* the receive queue of C entries and the receive path state (restarting or up) with its ready flag
* the transmit credit count and the synchronized downstream ready
* two drain sets, owned by the reduction side or the drain channel, and the drain credits held
* the link to the downstream engine (an ordered channel of flits) and the return path to the upstream
  engine (an ordered channel of credit toggles and ready changes)

Every flit carries its job number, its flit index and the number of engines that have reduced it.
Every staging word carries its job number, its word index and the first-word flag.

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
rx resets in a run     1           any
=====================  ==========  ===================================

At C = 3 (a passing ring step of two flits) the model did not finish in 10 minutes (37.8 million states
explored, still growing), so it was cut down to C = 2. A job is then a single flit, so the order of the
flits within a job is not exercised.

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
activated by that word is the descriptor of that job. Each drain word is checked for the number of hops
that reduced it (hop number plus one).

Order: drain words of a job must leave in index order, a job must not end early without an error, and no
word of a job may follow its last word. A sequence error on a job that lost no flit is an error.

Credits: while the link is up and no ready change is in flight, the transmit credits, the flits on the
link, the flits in the downstream receive queue and the credit toggles on the way back add up to exactly
C.

Deadlock: a state in which no rule can fire is an error unless every engine has finished its three jobs
and its drain sets are empty.

Results
~~~~~~~

=================================  ==========================  ==========  ===================
Run                                Configuration               States      Result
=================================  ==========================  ==========  ===================
``make model``                     ring step C - 1, one reset  3,461,400   no error, 47 to 49 s
``make model-counterexample``      ring step C, no reset       1,374,354   deadlock, 20 s
=================================  ==========================  ==========  ===================

Both ran on three threads, so the count of states explored before the deadlock varies a little from
run to run (1,304,464, 1,374,354 and 1,390,747 were seen). The counterexample is 48 rules long. It ends with every engine at its middle
hop, its transmit credits at 0 and its downstream receive queue full (two flits), so no engine can issue
and no credit can return.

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

6. On a sequence error, the head flit that failed the check is discarded if it carries the errored job's
   number or a flit index other than 0. A head flit of another job with index 0 stays at the head and is
   checked against the next job. After it, every head flit whose CRC passed and that carries the errored
   job's number is discarded with its credit returned, in any cycle and at any hop (also while a
   first-hop job runs), until another flit reaches the head. A CRC-failed flit ends the discarding. If
   the mismatching flit were always discarded, an upstream engine that ended a job early would make the
   first flit of its next job fail on this engine too.

7. ``rx_credit[0]`` toggles at most once every two core cycles, so that discards of several flits in a
   row are not lost in the upstream synchronizer. The model counts every toggle and assumes none is
   lost.

Open points
-----------

* A link restart in the middle of a job ends that job with an error at the restarted engine. The
  engine downstream of it then waits for the rest of the job. If a later job follows on the same link,
  its first flit ends the waiting job with a sequence error. If none follows (the last job that the
  link carries), only a core reset ends the waiting job. This is a stated limitation of the design.
  The message model has a switch for this case (``RESET_IN_JOB``), and with ``STRICT_END`` false it
  accepts an engine left waiting on such a job as a final state. That run was cut because it did not
  finish in 10 minutes, so the passing run restarts a receive path only while its link and queue are
  empty. Because a job of the model is a single flit, no job is active at a restart, and the model does
  not show a job ended by one. The pipeline model covers the waiting job (see `Pipeline model`_).
* Drain credits are reserved against the current drain set. When a set is handed over early at
  ``drain_end`` while the port still holds credits reserved in it, those credits have no slot. The model
  cannot show this because its drain set holds exactly one job. The rule for leftover reservations is
  not settled.
* Left out of the message model: the four staging words and four drain credits of a flit, CRC
  failures, tx resets, core resets, the transmit buffer slots, the issue pipeline latency, staging
  latency, lane deskew, framing and alignment errors (a lost lock is the model's restart). The pipeline
  model covers CRC failures, tx resets, the transmit buffer slots and the pipeline latency for one
  port.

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
* the discard state after a sequence error and the number of the job that ended with it
* the tx credits, the free transmit buffer slots and the drain credits held
* the pipeline after issue as a shift register, each stage empty, a flit (job, index, whether it is
  transmitted, whether it is the job's last) or the error drain word of a job
* the transmit buffer, its open or closed state (tx reset) and the synchronized downstream ready
* whether the tx credit count waits after a tx reset, whether it has seen ready low since, and whether
  the downstream engine has still to lose its lock

The environment writes descriptors in job order, returns staging words in order, delivers upstream
flits against rx credits (sometimes losing one or failing its CRC), grants drain credits, reads the
transmit buffer, returns tx credits, resets the transmit side once and drops downstream ready once. After
the tx reset the downstream engine loses its lock (ready falls and its queue is emptied) before the
transmit side sends another flit, which stands for the zero alignment period. Three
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
* the rx credits held upstream and the receive queue add up to C
* an idle descriptor, discard number or pipeline stage holds no value

Data, at every issue: the staging word at the head of the prefetch queue carries the active job and
its issue count, the first-word flag is set exactly on the job's first word, the descriptor activated
by that word is the one written for its job, and a head flit whose CRC passed carries the same job and
index. A CRC-failed flit is taken at the expected index, and when it really belongs elsewhere both jobs
are marked as damaged.

Order: drain words leave in job order and in index order within a job, a job ends with the drain word
of its last flit or with one error word, and the transmit buffer sends flits in issue order (with gaps
for dropped flits). A sequence error is allowed only on a damaged job.

Stalls: a flit that reaches the end of the pipeline finds a free transmit slot and a drain credit,
because both are reserved at issue. Otherwise the model stops with "issued flit stalls".

Progress: the checker runs with stuttering deadlock detection, because an idle core cycle repeats the
state. A state from which every rule leads back to the same state is an error unless every job has
ended, or the stated limitation holds (the job at the head has lost flits, the upstream stream has
ended and the receive queue is empty). Apart from idle cycles, every rule uses up a bounded supply, so
every run ends in such a state and the check amounts to deadlock freedom under any fair environment.
A rumur liveness property was tried first. The state space was explored in 109 s, but the liveness
proof did not finish within the five-minute limit (about 10.7 million of 13.5 million states still
open), so it was replaced by this check.

Results
~~~~~~~

=================================  ====================================  ==========  ===========================
Run                                Configuration                         States      Result
=================================  ====================================  ==========  ===========================
``make model-issue-pipeline``      as above                              21,066,263  no error, 114 s
``early_ready`` (counterexample)   ready rises before the flush          54,300      tx credit conservation
                                                                                     fails, 1 s
``strict_end`` (counterexample)    a job that lost flits is not an       4,218,960   deadlock, 19 s
                                   accepted end state
``no_restore`` (bad input)         dropped flits give back no slot or    125,878     slot conservation fails,
                                   credit                                            ``make model`` exits 2
=================================  ====================================  ==========  ===========================

All runs used three threads, so the count of states explored before an error varies a little from run
to run. You run the bad input with
``make model PIPELINE_MODEL=build/model/variants/no_restore.m``, which makes the copy with
``RESTORE_DROPPED`` set to false. The message model passed first, then the pipeline target failed and
``make`` stopped with exit status 2.

The ``early_ready`` trace is seven rules long. A first-hop flit issues, ready falls while the flit is
in the pipeline, and ready rises again (credits reloaded to C) before the flit has reached the transmit
buffer. The flit then counts against C on top of the reloaded credits. This is the upstream half of the
reset fault that the message model found, and it is why the downstream reset must outlast the flush.

The ``strict_end`` trace ends with a middle-hop job whose first flit failed its CRC and whose second
flit was lost, followed by two first-hop jobs. The middle-hop job waits for a flit that never comes, and
the first-hop jobs behind it never start. That is the stated limitation.

The first run stopped with "sequence error on a job that lost no flit". Job 0 (last hop) lost its
second flit, and the first flit of job 1 arrived with a failed CRC. Job 0 took it as its missing flit,
and the second flit of job 1 then failed the sequence check of job 1. The design behaves as specified
(a CRC-failed header is not trusted), so the check in the model was widened: a CRC-failed flit taken
out of place also damages the job that owns it.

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
   the next first-word flag. The discards follow decision 6 of the message model: the failed head if it
   carries the errored job's number or a flit index other than 0, then every head flit whose CRC passed
   and that carries that number, with its rx credit returned, until another flit reaches the head. The
   errored job's number is kept apart from the active job, and a first-hop issue does not end the
   discarding.
5. A CRC-failed flit keeps its position and is taken as the expected index. It is never discarded as a
   flit of an errored job, because its job number is not trusted. It ends the discarding and is taken by
   the next job.
6. The error drain word takes one drain credit and goes through the same fixed pipeline as the drain
   words of the job's issued flits, so the drain output stays in order. A sequence error waits for that
   credit as an issue would.
7. The issue decision uses the counts held at the start of the cycle. A credit or slot given back by a
   drop at the end of the pipeline can be used from the next cycle on.
8. Discarding a flit of an errored job and skipping a staging word of an ended job can happen in the
   same cycle. No flit issues in that cycle.
9. A job whose last flits never arrive ends with an error at a link restart of its own engine while it
   is active, or when the next flit of another job arrives. If neither comes, only a core reset ends the
   job. This is a stated limitation.

What it leaves out
~~~~~~~~~~~~~~~~~~

The pipeline model leaves out the core reset, the link restart of its own port and the job that it ends
(the message model has the restart),
the issue enable bit, configuration reads, the header FIFO, the four groups of a flit, and the real
pipeline depth. Ready, credit toggles and the transmit read pointer act at once, without their
synchronizers (the message model keeps their order). Staging requests and their latency, the
requested-word limit of the prefetch queue, alignment words, the counters, the data values, seeds and
user header are not modelled. Every job has two flits, and a run has at most one lost flit, one CRC
failure, one tx reset and one drop of ready.

Testbench cases
---------------

The testbench adds these cases from the model.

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
                         flit is lost, then a job of another        drain_end and drain_error, SEQ_ERRORS
                         number with its descriptor and staging.    is 1, and the next job completes with
                                                                    its own first flit.
``lost_last_flit``       As above, with no job after it.            The job stays active (STATUS [2]) and
                                                                    no drain_end leaves until a core reset.
``crc_next_to_loss``     Lose the last flit of a job and fail the   The CRC-failed flit is taken as the
                         CRC of the next job's first flit.          missing flit (scales 0xFF), and the
                                                                    next job ends with a sequence error.
=======================  =========================================  ==========================================
