Protocol models
===============

The credit loop of the ring, the staging and drain set hand-over and the descriptor binding are checked
in a Murphi model before their RTL is written. You run it with ``make model`` (outside CI). The model
checker is the Debian package rumur, and its generated C is compiled with ``gcc -O2 -mcx16``. A second
target, ``make model-counterexample``, runs the same model with a ring step that is one flit too long and
passes only when the checker reports the expected deadlock. Output goes to ``build/model/``.

The model of the issue pipeline (one port, cycle by cycle) is not written yet. The rules in `Decisions`_
that concern the issue logic come from the message model and from reading the specification, and they
are not model-checked.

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
* the receive queue of C entries and the receive path state (in reset or up) with its ready flag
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
``make model``                     ring step C - 1, one reset  3,461,400   no error, 61-65 s
``make model-counterexample``      ring step C, no reset       1,304,464   deadlock, 26 s
=================================  ==========================  ==========  ===================

Both ran on four threads, so the count of states explored before the deadlock varies a little from
run to run (1,304,464 and 1,390,747 were seen). The counterexample is 48 rules long. It ends with every engine at its middle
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
   length of 32 rx cycles (48 ns) must therefore be checked against the upstream flush: up to C flits
   behind the transmit buffer (about 36 ns at one flit per 3010 ps) plus the issue pipeline (19 core
   cycles, 13.5 ns) and the ready synchronizers. This derivation is still open.

3. A credit toggle that reaches the upstream engine while its synchronized ready is 0 is ignored. The
   reload to C on the next rising edge of ready replaces it.

4. Credit toggles and ready changes from one downstream engine reach the upstream engine in the order in
   which they were sent. Synchronize ``tx_credit[1:0]`` in one ``rse_sync`` so that a change of ready
   never overtakes an earlier credit toggle by more than one cycle.

5. The fill side fills the staging sets strictly in turn (A, B, A and so on) and waits for the set whose
   turn it is, because the port reads them in that order. Each job starts at word 0 of its own STAGE
   packet with the first flag set, and its descriptor is written on the fill channel before that packet.
   A descriptor written after its staging packet can deadlock the fill channel: the packet waits for a
   free set, the set frees only when its words are read, and the first flit needs the descriptor.

6. On a sequence error, a head flit of another job is not discarded. It stays at the head and is checked
   against the next job. Only flits of the job that ended with the error are discarded, in any cycle and
   at any hop (also while a first-hop job runs), until a flit of another job reaches the head. If the
   mismatching flit were always discarded, an upstream engine that ended a job early would make the
   first flit of its next job fail on this engine too.

7. ``rx_credit[0]`` toggles at most once every two core cycles, so that discards of several flits in a
   row are not lost in the upstream synchronizer. The model counts every toggle and assumes none is
   lost.

Open points
-----------

* An rx reset in the middle of a job ends that job with a sequence error at the reset engine. The
  engine downstream of it then waits for the rest of the job. If a later job follows on the same link,
  its first flit ends the waiting job with a sequence error. If none follows (the end of a ring step), the
  waiting job never ends, and the specification gives no way out short of a core reset. The model has a
  switch for this case (``RESET_IN_JOB``), and with ``STRICT_END`` false it accepts an engine left
  waiting on such a job as a final state. That run was cut because it did not finish in 10 minutes, so
  the passing run resets a receive path only while its link and queue are empty.
* Drain credits are reserved against the current drain set. When a set is handed over early at
  ``drain_end`` while the port still holds credits reserved in it, those credits have no slot. The model
  cannot show this because its drain set holds exactly one job. The rule for leftover reservations is
  not settled.
* Left out of the model: the four staging words and four drain credits of a flit, CRC failures, tx
  resets, core resets, the transmit buffer slots, the issue pipeline latency, staging latency, lane
  deskew and alignment errors.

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
=======================  =========================================  ==========================================
