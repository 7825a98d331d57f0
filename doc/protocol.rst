Protocol models
===============

The credit loop of the ring, the staging and drain set hand-over, the descriptor binding and the
handling of link faults are checked in three Murphi models. The message model holds a ring of engines
and the messages between them. The pipeline model holds the issue logic of one port cycle by cycle, with
its queues, counters and the fixed pipeline behind it. The handshake model holds the ``cfg_ready``
register of one port and the top that offers it accesses.

You run them with ``make model`` (outside CI), which runs the message model, the pipeline model in two
configurations and the handshake model. You run one of them with ``make model-ring-messages``,
``make model-issue-pipeline``, ``make model-issue-pipeline-drops`` or ``make model-cfg-handshake``. The
model checker is the Debian package rumur, and its generated C is compiled with ``gcc -O2 -mcx16``. A
target fails when the checker reports an error, when its summary is missing, or when it runs past five
minutes. ``MODEL_THREADS`` sets the checker's threads (4 by default). Every run of ``make model``
passes.

``make model-counterexample`` runs seventeen variants, each made from a model by a checked edit, and
passes only when the checker reports the expected error. Output goes to ``build/model/`` unless you set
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
* the numbers of the last two jobs that ended with an error with, for each, the next flit index that it
  may still send, whether the engine discards their flits, and the number of the job that last
  completed from the receive queue
* whether a middle-hop job that ended with an error still sends its remaining flits, and whether a link
  restart has still to end the active job, with the index from which that job may still send
* the last transmitting flit that the engine issued, which its next restart marker names, whether a
  flit has entered its receive queue, and the losses that a marker has shown (a job and an index)
* the receive queue of C entries and the receive path state (restarting or up) with its ready flag
* the transmit credit count and the synchronized downstream ready, whether the count waits after a
  transmit reset, whether ready has been seen low since, and whether the downstream engine has still
  to lose its lock
* two drain sets, owned by the reduction side or the drain channel, and the drain credits held
* the link to the downstream engine (an ordered channel of up to C flits and one restart marker) and
  the return path to the upstream engine (an ordered channel of credit toggles and ready changes)

Every flit carries its job number, its flit index, the number of engines that have reduced it, a
poison flag (both scales 0xFF), its CRC result and whether it is a lost or a damaged flit. A
CRC-failed or damaged flit keeps its true job and index for the checks alone, because the receiver
never reads its header. A restart
marker carries the job and index of the flit that it names, or none. Every staging word carries its
job number, its word index and the first-word flag.

A run holds at most one fault, and it hits engine 0 or its incoming link. The ring is symmetric under
rotation, so this stands for a fault at any engine. The fault is one of these, in any state:

* a lost lock or a receive reset, which empties the queue with no credit toggles, drops the flits and
  the marker still on the link until the relock, and ends an active middle- or last-hop job with an
  error
* a transmit reset, which clears the transmit credit count until ready has been seen low and rising
  again, and drops any number of the last entries on the link (``TX_DROPS``), which stand for the
  transmit buffer. The downstream engine then loses its lock before the next flit is sent, which
  stands for the period of zero words. The flits that left the transmit buffer before the reset
  arrive ahead of the zero words. The engine keeps its record of the last transmitting flit
  (``RECORD_KEPT``).
* a data flit that arrives with a failed CRC
* a data flit whose type field is hit (``LINK_LOSS``), which enters the queue as a lost flit with a
  trusted header
* a data flit whose type field and another bit are hit (``DAMAGE_FAULT``), which enters the queue as a
  damaged flit. Its header is not read, it holds its credit, and it is never taken.
* a bit error in an idle slot (``STRAY_FAULT``), which gives a stray flit that is not a data flit

Apart from that fault, every restart marker into engine 0 may arrive with one bit hit. The receiver
corrects it, so it acts as an intact marker and adds no state. A marker hit by two or more bit errors is
not modelled.

Restart losses
~~~~~~~~~~~~~~

Every ready rise reaches the upstream engine as a reload of its transmit credits, and the engine then
sends a restart marker ahead of every later flit. The marker names the last transmitting flit that the
engine issued, or none, takes no credit, and is removed by the receiver as every slot that is not a
data flit is. A marker that arrives while the receive path restarts is dropped with the flits. The
model leaves out the marker of a rise that the upstream engine takes while its downstream engine has
still to lose its lock after a transmit reset, because the marker of the next rise names the same
flit.

Flits come in order, and the queue is empty when a marker arrives after a restart, so every flit up to
the named one that the engine has not seen was lost. The engine uses a marker that names job M, index
m, as follows (decision 10):

* If M is a held errored job, M may still send from index m + 1 on, and sends no more if m is its last
  index. If M is the newer of the two, the older one sends no more.
* If M is the job that was active at the restart and whose error still waits for a drain credit, no
  held errored job sends more, and M may still send from index m + 1 on once its error is taken.
* If M is the job that last completed from the queue, no held errored job sends more, and neither
  does a job whose restart error still waits.
* If M comes after these, whether its descriptor is pending or not written yet, no held errored job
  sends more, a job whose restart error still waits included, and every middle- or last-hop job up to
  and including M ends with an error at its check without reading a flit, unless exactly its expected
  flit with a good CRC is at the head. M may then still send from index m + 1 on. A job that finds its
  expected flit issues, and the losses are then behind it.

A marker that names none is ignored, and the model reports a marker that names a job that the engine
has already passed in any other way, which no run has reached. A job within these losses does not
read a damaged flit at the head, which stays there for the first job after the losses.

The RTL holds the job whose restart error still waits as an errored job from the restart on, so a
marker that stops the held jobs stops that job too, and both models now do the same. Before, a job
whose error waited for a drain credit when the marker came could still send flits after a marker
that named a later job, and the pipeline model's drops run reached a deadlock that way, which the RTL
cannot reach, because it takes the restart error long before the marker comes.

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

A job of one flit is never active while it waits for a flit, so the one-flit run cannot show a restart
that cuts a job after its first flit. Every flit index is 0 in it, so a held job's next index and the
marker's index only tell whether the job may still send. Jobs of two flits need C = 3, since a ring
step holds at most C - 1 flits. At that size the only fault is a lost lock of engine 0. ``make
model-ring-two-flit`` lets it happen only while engine 0 runs a middle- or last-hop job, and ``make
model-ring-two-flit-any`` lets it happen at any time, so that it can take the flits of a job that has
not started and split the last job on a link. Both are left out of ``make model`` because they run for
longer than five minutes, and they have a limit of 20 minutes each (``MODEL_LONG_TIMEOUT``). In them
the marker names flit 0 or flit 1 of a job, so its index matters.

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
* a stray flit that leaves the receive queue and returns a credit
* a marker that names a flit ahead of one of the same held job already seen, or a job that the engine
  has passed

Ownership: a staging set is written only while it is free, and read only while the reduction side owns
it. A drain set is written only by the reduction side and streamed only by the drain channel.

Data: each issue checks that the staging word at the head of the prefetch queue carries the active job and
its issue count, that the first-word flag is set exactly on the job's first word, and that the descriptor
activated by that word is the descriptor of that job. Each drain word without poison is checked for the
number of hops that reduced it (hop number plus one).

Order: drain words of a job must leave in index order, a job must not end early without an error, and no
word of a job may follow its last word.

Errors: no job ends with an error at an engine that lost none of its flits. A flit is lost to an engine
when a restart takes it from the queue or the link, when a transmit reset drops it, when the restart
cuts the job while it is active, when its type field is hit (a lost or damaged flit), or when a
CRC-failed flit is discarded or taken in another flit's place. A stray flit costs no job anything. A
drain word that carries poison must belong to a job that an engine ended with an error or that took a
CRC-failed flit. A discarded flit whose CRC passed must belong to a job that the engine has already
ended.

Credits: while the link is up, no ready change is in flight and the count does not wait after a
transmit reset, the transmit credits, the data flits on the link, the flits in the downstream receive
queue and the credit toggles on the way back add up to exactly C. A lost or damaged flit holds its
credit until it leaves the queue like any other flit, and a marker or a stray flit holds none.

Deadlock: a state in which no rule can fire is an error unless every engine has finished its three jobs,
its drain sets are empty, and every link, receive queue and return path is empty. No engine may be left
waiting on a job, so with the order checks every engine downstream of an error completes the job.

Results
~~~~~~~

=====================================  ======================================  ==========  ===================
Run                                    Configuration                           States      Result
=====================================  ======================================  ==========  ===================
``make model-ring-messages``           one-flit jobs, one fault                10,302,552  no error, 168 s
``make model-ring-two-flit``           two-flit jobs, a lost lock in a job     41,045,984  no error, 957 s
``make model-ring-two-flit-any``       two-flit jobs, a lost lock at any time  not run     not run with the
                                                                                           marker
``ring_step_c`` (counterexample)       ring step C, no fault                   3,594,952   deadlock, 66 s
``ring_no_rest`` (counterexample)      a middle hop sends nothing after an     9,788,150   deadlock, 151 s
                                       error
``ring_no_marker`` (counterexample)    no restart marker                       3,227,996   deadlock, 42 s
``ring_marker_unknown``                a marker that names a job whose         10,524,403  deadlock, 165 s
(counterexample)                       descriptor is not written is ignored
``ring_marker_unkept``                 a marker is ignored until a flit has    9,855,771   deadlock, 156 s
(counterexample)                       entered the queue
``ring_stray_kept`` (counterexample)   a stray flit is kept as a lost flit     445         credit count fails,
                                       with any header                                     under 1 s
``ring_crc_header`` (counterexample)   a CRC-failed flit is discarded by its   8,581,962   deadlock, 132 s
                                       header, read as any job and index
``ring_marker_hit`` (counterexample)   a marker hit by one bit error is        10,416,622  deadlock, 166 s
                                       dropped like a stray flit
``ring_record_cleared``                a transmit reset clears the record of   10,032,179  deadlock, 167 s
(counterexample)                       the last transmitting flit
=====================================  ======================================  ==========  ===================

All runs used four threads (``MODEL_THREADS=4``) on a machine shared with other work, so the times are
rough, and the count of states explored before an error varies a little from run to run. The times are
the checker's own. Generating and compiling the C adds about 50 s to each. ``make
model-ring-two-flit-any`` has not been run with the marker. Under the restart-loss rule it did not
finish within its 20 minutes (about 53.9 million states at 1,200 s, with no error), so that
configuration is not proved.

Four earlier variants are gone with their mechanism. ``ring_no_count`` (no count of the flits dropped
in the search) and ``ring_no_queue_reach`` (no losses for the queued flits) stood for parts of the
restart-loss rule, which the marker replaces, and ``ring_no_marker`` shows both losses now.
``ring_crc_done_discarded`` (a CRC-failed flit that names the completed job discarded) gives way to
``ring_crc_header``, because no header of a CRC-failed flit is read any more. ``ring_tx_drop`` (a
transmit reset that drops the flits in the transmit buffer) was an open point and is now part of every
run (``TX_DROPS``). A variant that ignores a marker naming the job whose restart error is still due
found no error and explored exactly as many states as the model did at that point (10,168,200, before
a stray flit was limited to a link with ready up), so the case never arises with one fault.

The ``ring_step_c`` trace ends with every engine at its middle hop, its transmit credits at 0 and its
downstream receive queue full (two flits), so no engine can issue and no credit can return.

In the ``ring_no_rest`` trace the flit of job 2 reaches engine 0, its middle hop, with its type field
hit. The lost flit ends job 2 there with an error, engine 0 sends nothing more of it, and engine 1
waits for ever on job 2 at its last hop.

In the ``ring_marker_unkept`` trace engine 0 loses its lock before any flit has reached it. The flits of
its middle-hop job 2 and its last-hop job 1 arrive from engine 2 during the restart and are dropped.
The marker of the next rise names job 1, but no flit has entered engine 0's queue, so engine 0 ignores
the marker and waits for ever on job 2.

In the ``ring_no_marker`` trace engine 0 resets its transmit side while its first ready rise is still on
the way, and engine 1 loses its lock at once. Engine 0 then takes that rise and issues the flits of jobs
0 and 2, which reach engine 1 before its relock and are dropped. Nothing shows the loss, and engine 1
waits for ever on job 0. A receive reset of engine 1 behaves the same way.

In the ``ring_marker_unknown`` trace engine 0 loses its lock after its middle-hop job 2 has completed,
and the flit of its last-hop job 1 reaches it during the restart and is dropped. The marker of the next
rise names job 1, whose descriptor engine 0 has not written yet, so the marker is ignored and engine 0
waits for ever on job 1.

In the ``ring_stray_kept`` trace a stray flit arrives at engine 0 just after its ready has risen, and
engine 0 keeps it. Its queue then holds an entry that no credit covers, and the credits, the link and
the queue add up to C + 1.

In the ``ring_crc_header`` trace the one flit of job 1, the last job on the link into engine 0, fails
its CRC, and its header as read names job 2, which engine 0 has just completed. Read as trusted, it is
discarded while job 1's descriptor is pending, and engine 0 waits for ever on job 1.

In the ``ring_marker_hit`` trace engine 0 loses its lock at its last hop, with the descriptor of job 1
pending, and the flit of job 1 reaches it during the restart and is dropped. The marker of the next rise
names job 1 but arrives with one bit hit, and the variant drops it. Nothing else shows the loss, and
engine 0 waits for ever on job 1.

In the ``ring_record_cleared`` trace engine 0 resets its transmit side while the flit of its middle-hop
job 2 is the last one on its link, and the reset drops it. The variant clears the record with it, so
the marker that follows engine 1's relock names no flit and is ignored. Engine 1 waits for ever on job
2 at its last hop.

Decisions
---------

Writing and running the model settled the following rules, which the RTL and the software follow.

1. A ring step originates at most C - 1 flits. With C flits every engine spends all its transmit credits
   on its own first hop, every receive queue fills with the next job's flits, and every middle hop then
   waits for a transmit credit that only a middle hop could return. With C - 1 flits each engine keeps one
   credit, issues one middle-hop flit, and that pop returns a credit upstream. The port does not enforce
   the limit.

2. An rx reset must last until the upstream engine has seen ready fall and every flit that it issued
   before then has arrived (and been dropped). Otherwise an engine can raise ready, be reset and leave
   reset before its upstream has seen either change. The upstream then takes the first rise (credits
   C), issues one flit, takes the fall, and takes the second rise, reloading C credits while its flit
   is still on the link, so C + 1 flits meet C queue entries. Two rules together prevent this. The
   upstream engine drops every flit that reaches its transmit buffer while its synchronized downstream
   ready is 0, and gives back the flit's credit and slot. The minimum receive reset of 32 receive cycles
   (48 ns) is longer than the upstream pipeline flush (15 core cycles, about 10.6 ns) plus the draining
   of its 8-flit transmit buffer (about 24 ns at line rate), so every flit that left the upstream engine
   before the restart arrives during the reset and is dropped. The pipeline model checks the upstream
   half of this rule (see `Pipeline model`_).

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

6. On a sequence error the head flit that failed the check is discarded, with its credit returned, if
   it names the job whose check failed. It stays at the head if its index is 0, or if it names the job
   of any pending descriptor behind the failing job, whether or not the failing job had started. Each
   such job's check then fails on it in turn, and it is discarded as the flit of the job that it names.
   Any other flit from the middle of a job is discarded. If the mismatching flit were always
   discarded, an upstream engine that ended a job early would make the first flit of its next job fail
   on this engine too. Keeping a flit from the middle of a pending job let that job see the loss of its
   first flit when no later flit would show it. Since the restart marker shows such losses, no run
   fails any more with the flit kept only for the next descriptor (``KEEP_ANY_PENDING`` false). The
   rule stays as it is.

   The numbers of the last two jobs that ended with an error are held, and so is the number of the job
   that last completed from the receive queue. For each held job the port keeps the next index that it
   may still send, or none. A head flit with a good CRC that names a held errored job is discarded with
   its credit returned, in any cycle and at any hop (also while a first-hop job runs), and sets that
   job's next index to its own index + 1, so the job sends no more after its last index. A lost flit,
   whose header is trusted too, is discarded in the same way while the job that it names may still send
   flits. A head flit with a good CRC that names the completed job is discarded in the same way while a
   descriptor is pending. The flit that the next pending descriptor expects (its job number, index 0,
   good CRC) is never discarded, so a job number can be reused at once. The numbers are held until a
   flit with a good CRC that names none of them reaches the head, and since flits come in order,
   neither held job sends more after that. The model reuses no job number, so it does not tell these
   forms apart from the discard of every trusted flit that names a held or completed job.

   The header of a CRC-failed flit is read only to see whether it names exactly the flit that a job
   waits for, and such a flit is taken by that job. Any other CRC-failed flit at the head is discarded,
   with its credit returned, as the next flit of the older held errored job that may still send flits,
   or of the newer one if only that one may, and that job's next index advances by one. Otherwise it is
   taken as the expected flit of the job that meets it. The model reads no header of a CRC-failed flit,
   which differs from this only where a bit error turns a flit's header into exactly that of another
   flit that a job waits for. A job that ended on a trusted flit of its own (index h) may
   still send from h + 1 on, and one that ended on a trusted flit of another job sends no more. Read
   headers would let a corrupted job number name a held or completed job, and the flit of a job that
   still waits would then be discarded (the ``ring_crc_header`` run).

7. ``rx_credit[0]`` toggles at most once every two core cycles, so that discards of several flits in a
   row are not lost in the upstream synchronizer. The model counts every toggle and assumes none is
   lost.

8. A middle-hop job that ends with an error (a sequence mismatch, a lost flit or a link restart) still
   sends its remaining flits downstream, from the index that did not issue to the last, with both
   scales 0xFF. Each takes a transmit credit and needs downstream ready, and the next job starts only
   after the last of them. The downstream engine then completes the job, and the poison reaches the last
   hop as NaN. A last-hop job that ends with an error sends nothing. Without this rule the downstream
   engine waits for a flit that never comes (the ``ring_no_rest`` run).

9. Every flit slot that is not all zeros is classified from its own bits one core cycle after it
   enters the receive queue (Receive queue and credits). A data flit and a CRC-failed data flit stay. A
   lost flit, a data flit hit only in its type field, stays with its header trusted and is never taken.
   At the head it fails the check of the middle- or last-hop job that meets it as a good flit that is
   not the expected one does, and decision 6 applies to it by its header. It returns its credit when it
   leaves the queue, so a bit error in the type field costs the job that it hits and no credit (the
   ``pipeline_lost_dropped`` run). A damaged flit, a data flit hit in its type field and elsewhere with
   set bits in more than one lane, stays with its header untrusted and is never taken. At the head it
   is discarded as the next flit of a held errored job that may still send, as a CRC-failed flit is.
   Otherwise it fails the check of the middle- or last-hop job that meets it and is discarded as that
   job's expected flit, so the job may still send from the next index. It returns its credit when it
   leaves the queue. Removed at entry, as it was before this class, it would take one credit for every
   hit (the ``pipeline_damaged_dropped`` run). Every other slot, a restart marker included, is removed
   again before it reaches the head, returns no credit and affects no job. A bit error in an idle slot
   therefore costs nothing. If such a stray flit were kept as a lost flit, it would hold a queue entry
   that no credit covers (the ``ring_stray_kept`` run), and at the head it could fail the check of a job
   that lost nothing.

10. A link restart ends the jobs that lost flits to it by the restart marker (`Restart losses`_). The
    marker shows every loss that no later flit shows: the flits that the upstream engine drops at its
    transmit reset, the flits on the link during a receive reset or the search after a lost lock, and
    the flits in the queue. Without it, a restart that takes the flits of the last jobs on a link leaves
    those jobs waiting (the ``ring_no_marker`` and ``pipeline_no_marker`` runs). Two parts of the rule
    come from the model:

    * A marker that names a job after the held and completed ones starts the losses up to that job
      whether or not its descriptor is pending. Flits of a job can be lost before its descriptor is
      written, and a marker ignored then leaves that job waiting (the ``ring_marker_unknown`` run).
    * A marker is used before any flit has entered the queue, unless it is the first marker after the
      port's own core reset or names the same flit as that one. The first flits on a link can be lost
      before one of them is kept (the ``ring_marker_unkept`` run, in which markers wait for a kept
      flit). The model lets the first marker after a reset of every engine name no flit and has no
      core reset alone, so it does not check the marker that names a flit issued before such a reset.

    A marker that names the job that was active at the restart, while that job's error still waits for
    a drain credit, sets the index from which the job may still send. No run fails without this case,
    because the CRC-failed flit that it would misplace is followed by another flit of its job at the
    sizes checked (see `Open points`_).

    Nothing bounds the time an upstream engine may take to send a job's flits, so a job that lost no
    flit never ends with an error because of a restart, however late its flits come.

    A marker hit by one bit error is corrected and acts as an intact marker. If it were dropped like a
    stray flit, the losses that it shows would stay unseen (the ``ring_marker_hit`` and
    ``pipeline_marker_hit`` runs).

11. The upstream engine keeps its record of the last transmitting flit through every reset of one or
    two of its domains, core and transmit together included, and clears it only when its core,
    transmit and receive resets are asserted together. A transmit reset that cleared the record would
    send a marker that names no flit after dropping the last flits of a job, and the downstream engine
    would wait for ever (the ``ring_record_cleared`` run). The models have no core reset, so the record
    is checked through the transmit reset alone, which drops the same flits on the link.

Open points
-----------

* A marker hit by two or more bit errors fails its code and is removed like a stray flit, so the losses
  that it would show are not seen until the marker of a later restart. A job that lost only flits that
  no later flit shows waits until then, or until a core reset. The models leave such a marker out. A
  marker hit twice, once in its type field and once outside lane 0, and an idle slot hit in two lanes,
  have set bits in more than one lane and a type other than 1 and 2, so the receiver keeps them as
  damaged flits although they used no credit. Such an entry is the one that the ``ring_stray_kept`` run
  shows. The models leave these double errors out.
* The port never uses the first marker after its own core reset, nor, until a flit has entered its
  queue, a later one that names the same flit (decision 10). After a core reset of this port alone, the
  upstream engine's record names a flit issued before the reset, which such a marker names. The message
  model has no core reset alone, so this is argued and not checked.
* The RTL holds the job that was active at the restart as an errored job from the restart on, while its
  error drain word may still wait for a drain credit, so the model's case of a marker that names such a
  job is the RTL's held case. The model needs it only when the next flit after the marker fails its CRC
  and is the last flit of the last job on the link, which neither model reaches.
* Drain credits are reserved against the current drain set. When a set is handed over early at
  ``drain_end`` while the port still holds credits reserved in it, those credits have no slot. The model
  cannot show this because its drain set holds exactly one job. The rule for leftover reservations is
  not settled.
* Left out of the message model: the four staging words and four drain credits of a flit, a core reset
  (its effect on the links is a receive restart and a transmit reset, but the engine's own jobs are
  lost), the transmit buffer slots, the issue pipeline latency, staging latency, lane deskew, framing
  and alignment errors (a lost lock is the model's restart), the slip of lane 0 just before the lock is
  lost (a data flit that it hits is kept as a CRC-failed or damaged flit), the marker's code (a marker
  hit once acts as an intact one), the error counters, the reuse of a job number (every job of a run has
  its own) and a second fault in a run, such as a CRC failure after a restart. The pipeline model covers
  the transmit buffer slots, the pipeline latency and a restart with a CRC failure for one port.

Pipeline model
--------------

``protocol/issue_pipeline.m`` holds the issue logic of one port, one core cycle per step of its
``core cycle`` rule. In each cycle the issue decision is taken on the counts held at the start of the
cycle, then the pipeline after issue moves by one stage. Its last stage writes the transmit buffer and
the drain output. Every other rule is the environment, which fires in any order between core cycles.

The model holds:

* the receive queue of C entries, each with the flit's job number, flit index, CRC result and whether
  it is a lost or a damaged flit (the port never reads the header of a CRC-failed or damaged entry,
  and only the checks do)
* the prefetch queue of staging words, each with its job number, word index and first-word flag
* the two pending descriptors (job number and hop), the active descriptor and its issue count
* the numbers of the last two jobs that ended with an error with, for each, the next index that it may
  still send, whether it discards their flits, the number of the job that last completed from the
  queue, and the job whose remaining flits it still sends
* whether the job that was active at a link restart has still to end with an error, and from which
  index it may then still send, the marker on its way, and the losses that a marker has shown
* the tx credits, the free transmit buffer slots and the drain credits held
* the pipeline after issue as a shift register, each stage empty, a flit (job, index, whether it is
  transmitted, whether it is the job's last), a remaining flit of a job that ended with an error, or
  the error drain word of a job
* the transmit buffer, its open or closed state (tx reset) and the synchronized downstream ready
* whether the tx credit count waits after a tx reset, whether it has seen ready low since, and whether
  the downstream engine has still to lose its lock

The environment writes descriptors in job order, returns staging words in order, delivers upstream flits
against rx credits, grants drain credits, reads the transmit buffer, returns tx credits and resets the
transmit side once. After the tx reset the downstream engine loses its lock (ready falls and its queue
is emptied) before the transmit side sends another flit, which stands for the zero alignment period. An
upstream flit may fail its CRC, or enter the queue as a lost or a damaged flit. Three jobs of two flits
run in each start state, and the 27 start states give every order of first, middle and last hops. The
upstream stream carries the flits of the middle-hop and last-hop jobs only.

``make model-issue-pipeline-drops`` runs a copy with ``RESTARTS`` set to 1 and ``TX_RESETS`` set to 0.
In it the port's link restarts once, in any cycle, as after a transmit reset upstream or a receive reset
here. The upstream engine drops a run of up to three consecutive flits that this port never sees, the
queue is emptied with no credits, the upstream credit count is reloaded to C, and an active middle- or
last-hop job ends with an error. The marker then arrives ahead of every later flit and names the last
flit that the upstream engine issued, and it may arrive with one bit hit. No later flit need follow, the
descriptor of the next job may be unwritten, one flit may still fail its CRC, and one may be lost or
damaged. The port's own tx reset is left out of this run to keep it within five minutes, and the main
run covers it.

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
Lost or damaged flits a run    at most 1     any
CRC failures a run             at most 1     any
tx resets a run                1 (0 in the   any
                               drops run)
Link restarts a run            0 (1 in the   any
                               drops run)
Flits dropped at a restart     up to 3       any
=============================  ============  ===================================

One staging word and one drain credit stand for the four of each that a flit takes, because the port
takes and gives them four at a time. A drop of downstream ready on its own is left out, because the
state space then grows past five minutes. The tx reset still drops ready once.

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
* an idle descriptor, discard number, restart error, marker loss or pipeline stage holds no value

Data, at every issue: the staging word at the head of the prefetch queue carries the active job and its
issue count, the first-word flag is set exactly on the job's first word, the descriptor activated by
that word is the one written for its job, and a head flit whose CRC passed carries the same job and
index. A lost or damaged flit is never taken. A CRC-failed flit is taken at the expected index, or
discarded as the next flit of a held errored job, and when it really belongs elsewhere the jobs
concerned are marked as damaged. A marker must not name a job that the port has passed in any other way
than as a held or completed job, nor a flit ahead of one of the same held job already seen.

Order: drain words leave in job order and in index order within a job, a job ends with the drain word
of its last flit or with one error word, and the transmit buffer sends flits in issue order (with gaps
for dropped flits). A sequence error, a restart error or a marker loss is allowed only on a damaged
job. In every accepted end state, each first-hop and middle-hop job that has ended has brought exactly
its length in flits to the transmit buffer, counting those dropped there. A discarded flit whose CRC
passed must belong to a job that has ended.

Stalls: a flit that reaches the end of the pipeline finds a free transmit slot and a drain credit,
because both are reserved at issue. Otherwise the model stops with "issued flit stalls".

Progress: the checker runs with stuttering deadlock detection, because an idle core cycle repeats the
state. A state from which every rule leads back to the same state is an error unless every job has
ended. Apart from idle cycles, every rule uses up a bounded supply, so every run ends in such a state
and the check amounts to deadlock freedom under any fair environment. A rumur liveness property does
not finish within the five-minute limit at this size, so the model uses this check instead.

Results
~~~~~~~

====================================  ====================================  ==========  ===========================
Run                                   Configuration                         States      Result
====================================  ====================================  ==========  ===========================
``make model-issue-pipeline``         as above                              15,467,758  no error, 87 s
``make model-issue-pipeline-drops``   a link restart with drops, no tx      17,648,041  no error, 111 s
                                      reset
``early_ready`` (counterexample)      ready rises before the flush          64,222      tx credit conservation
                                                                                        fails, under 1 s
``pipeline_no_rest``                  a middle-hop job that ends with an    8,182,181   too few flits sent, 44 s
(counterexample)                      error sends nothing more
``pipeline_lost_dropped``             a lost flit is dropped at the queue   36          rx credit conservation
(counterexample)                      input and returns no credit                       fails, under 1 s
``pipeline_damaged_dropped``          a damaged flit is dropped at the      37          rx credit conservation
(counterexample)                      queue input and returns no credit                 fails, under 1 s
``pipeline_no_marker``                a link restart with drops and no      240,767     deadlock, 1 s
(counterexample)                      marker
``pipeline_marker_hit``               a link restart with drops and a       388,844     deadlock, 1 s
(counterexample)                      marker hit once, dropped
``no_restore`` (bad input)            dropped flits give back no slot or    83,955      slot conservation fails,
                                      credit                                            ``make`` exits 2
====================================  ====================================  ==========  ===========================

A damaged flit is not read within the losses of a restart (``DAMAGED_READ_IN_LOSSES`` false). Read
there, as the first form of the RTL did, it made the drops run fail with a deadlock of 20 rules: the
marker names flit 1, the last flit of last-hop job 0, whose flits the restart took. Flit 0 of last-hop
job 1 then arrives damaged and flit 1 of job 1 with a failed CRC. Job 0 meets the damaged flit at its
check, ends with an error and discards it as its own flit 0, so it may still send flit 1. The CRC-failed
flit is then discarded as that flit 1, and job 1 waits for ever for its flit 0.

All runs used four threads. You run the bad input with
``make model-issue-pipeline PIPELINE_MODEL=build/model/variants/no_restore.m``, which makes the copy
with ``RESTORE_DROPPED`` set to false.

Two earlier variants pass under the marker and are no longer run. ``pipeline_keep_next`` (a flit kept
only for the next descriptor of an active job) passes the drops run with the same 17,792,821 states,
and ``pipeline_drop_last`` (drops with no later flit) is now part of the drops run. A variant that
ignores a marker naming the job whose restart error is still due also passes, with 19,203,701 states in
106 s (see `Open points`_).

The ``early_ready`` trace is eight rules long. A first-hop flit issues, a tx reset drops ready while
the flit is in the pipeline, and ready rises again (credits reloaded to C) before the flit has reached
the transmit buffer. The flit then counts against C on top of the reloaded credits. This is the
upstream half of the reset fault that the message model found, and it is why the downstream reset must
outlast the flush.

The ``pipeline_no_rest`` trace (33 rules) runs middle-hop job 1 between two first-hop jobs. Flit 0 of
job 1 arrives as a lost flit and fails its check, and the job ends with an error having brought none of
its two flits to the transmit buffer.

In the ``pipeline_lost_dropped`` trace (one rule) the lost flit takes its rx credit and never enters the
queue, so the credit is gone at once. The ``pipeline_damaged_dropped`` trace (one rule) does the same
with a damaged flit.

In the ``pipeline_no_marker`` trace (nine rules) the link restarts while the upstream engine drops
both flits of middle-hop job 0, the only job on the link. Nothing shows the loss, so job 0 waits for
ever and the two first-hop jobs behind it never start. The ``pipeline_marker_hit`` trace (nine rules)
is the same, with the marker sent and hit by one bit error, and dropped.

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
   numbers, with the next index that each may still send, and the number of the job that last
   completed from the queue are kept apart from the active job, and a first-hop issue does not end the
   discarding.
5. A lost flit at the head fails the check of the middle- or last-hop job that meets it, in the same
   cycle as a mismatching good flit would, and is discarded or kept by its header. It is never taken.
   A damaged flit fails the check in the same cycle and is always discarded, as the job's expected
   flit.
6. The error drain word takes one drain credit and goes through the same fixed pipeline as the drain
   words of the job's issued flits, so the drain output stays in order. A sequence error waits for that
   credit as an issue would.
7. The issue decision uses the counts held at the start of the cycle. A credit or slot given back by a
   drop at the end of the pipeline can be used from the next cycle on.
8. Discarding a flit of an errored job and skipping a staging word of an ended job can happen in the
   same cycle. No flit issues in that cycle.
9. A job whose flits never arrive ends with an error when a later flit (another job's, or a lost
   flit) reaches the head, or by the losses that a restart marker shows. A job within those losses ends
   at its check, in the cycle in which it would check the head flit, without reading a flit unless a
   damaged flit is at the head (`Open points`_). That error
   and the error of the job that was active at the restart go through the same path as a sequence
   error, with no flit to discard. The marker takes effect when it is classified, and it never waits at
   the head, because the queue is empty after the restart and the marker comes ahead of every later
   flit.
10. The remaining flits of a middle-hop job that ended with an error issue at most one a cycle, each
    with a transmit credit, a transmit slot and downstream ready, and go through the same pipeline as
    issued flits, so the transmit buffer keeps job order. They take no staging word or drain credit and
    write no drain word, and one can issue in a cycle that discards a flit or skips a staging word. The
    next job's first flit waits for the last of them.

What it leaves out
~~~~~~~~~~~~~~~~~~

The pipeline model leaves out the core reset, stray flits (which never reach the issue logic), the
time from a restart to its marker, a drop of downstream ready other than the one at the tx reset, the
issue enable bit, configuration reads, the header FIFO, the four groups of a flit, and the real
pipeline depth. Ready, credit toggles and the transmit read pointer act at once, without their
synchronizers (the message model keeps their order). Staging requests and their latency, the
requested-word limit of the prefetch queue, alignment words, the counters, the data values, seeds and
user header are not modelled, and neither are the port's own record of its last transmitting flit and
its marker. Every job has two flits, and a run has at most one lost or damaged flit, one CRC failure,
and one tx reset or, in the drops run, one link restart.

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

========================  =========================================  ==========================================
Case                      Stimulus                                   Expected outcome
========================  =========================================  ==========================================
``ring_step_limit``       Loop the four ports into a ring. Give      The ring completes every job with no
                          every port a first-hop job of 11 flits,    error. Run again with 12-flit first-hop
                          then a middle-hop job and a last-hop job,  jobs: after 2,000 core cycles every port
                          each of 11 flits, in ring order.           shows 0 tx credits and 12 flits in its
                                                                     receive queue (STATUS), and no middle-hop
                                                                     drain word has left.
``rx_reset_flush``        On a middle-hop port with a full           No receive queue holds more than 12
                          transmit buffer upstream, assert           flits, the upstream STATUS never shows
                          ``rx_rst_n`` for the minimum length,       more than 12 tx credits, and the job on
                          release it, then run a further job.        the reset port ends with drain_error.
``link_start``            After core reset, hold ``tx_credit[1]``    No flit issues while ready is low.
                          low for 100 cycles with issue enabled      STATUS shows 12 tx credits after the
                          and a first-hop job pending, then raise    rise, and the job completes.
                          it.
``ready_drop_flush``      On a first-hop port in mid-job, hold       No flit issues while ready is low.
                          ``tx_credit[1]`` low for 64 core cycles    ``TX_DROPPED`` counts the flits that
                          while flits are in the pipeline, then      reached the buffer, STATUS shows 8 free
                          raise it.                                  tx slots and then 12 tx credits after
                                                                     the rise, and the job goes on.
``tx_reset_mid_job``      Assert ``tx_rst_n`` for its minimum        Flits held in the buffer and flits that
                          length while the transmit buffer holds     reach it in reset are counted in
                          flits, with ready high.                    ``TX_DROPPED``. Free slots return to 8,
                                                                     tx credits are 0 until ready has been
                                                                     low and rises, and a period of zero
                                                                     words precedes the alignment word.
``seq_error_next_job``    A middle-hop job of 2 flits whose second   The lost flit fails the job's check and
                          flit arrives with its type field hit,      is discarded with its credit. The job
                          followed by the next job.                  ends with one drain word with drain_end
                                                                     and drain_error, SEQ_ERRORS and
                                                                     CRC_ERRORS are 1, the port transmits
                                                                     flit 1 of the job with scales 0xFF and
                                                                     elements 0x7F (not counted in
                                                                     FLITS_ISSUED), and the next job
                                                                     completes with its own first flit.
``crc_next_to_loss``      Hit the type field of the last flit of a   The lost flit ends the job with an error.
                          job and fail the CRC of the next job's     The CRC-failed flit is taken as the next
                          first flit.                                job's flit 0 (scales 0xFF), and that job
                                                                     completes with NaN.
``lost_then_crc``         The last job A, middle hop, 3 flits. A#0   A#0 issues, the lost A#1 fails A's check,
                          is intact, A#1 has its type field hit and  and A#2 is discarded. SEQ_ERRORS is 1,
                          A#2 fails its CRC.                         CRC_ERRORS is 2, and every credit
                                                                     returns.
``crc_names_done``        Job 4, middle hop, 1 flit, completes. Job  Job 5 takes the flit with scales 255 and
                          5, middle hop, 1 flit, the last on the     completes (JOBS_DONE 2, no error drain
                          link, gets its flit with bit 8 flipped,    word, CRC_ERRORS 1), and its residuals
                          so that its CRC fails and it names job 4.  are 0x7FC0.
``type_loss_credits``     Twelve middle-hop jobs of 3 flits whose    Every credit returns, exactly the twelve
                          flit 1 has its type turned into 3, 5 or    hit jobs end with an error (SEQ_ERRORS
                          9, each followed by a clean job of 1       12), and the clean jobs complete.
                          flit, then a clean job of 2 flits.
``restart_last_job``      Loop the four ports into a ring. Break     The restarted port ends the job with
                          the lock of a middle-hop port while it     drain_error (SEQ_ERRORS 1) and sends
                          runs the last job on its link, after that  its remaining flits with scales 0xFF.
                          job's first flit has issued.               The ports downstream complete the job
                                                                     with no error, the last hop drains NaN
                                                                     for those flits, and every port
                                                                     finishes its jobs.
``restart_queued``        Middle-hop jobs P and J of 2 flits are     P and J both end with an error (two
                          staged with issue disabled. P#0, P#1 and   error drain words, JOBS_DONE 2,
                          J#0 wait in the queue when an alignment    SEQ_ERRORS 2) and each sends 2 flits
                          word breaks on every lane. J#1 comes       with scales 0xFF. J#1 returns its credit,
                          after the relock, and issue is then        and STATUS shows no descriptor pending.
                          enabled. Run it on every port of the top
                          too.
``restart_idle``          Break the lock on an idle link with no     M completes with no error (SEQ_ERRORS 0).
                          job pending. Stage a middle-hop job M of
                          2 flits 1 us after the relock and send
                          its flits 5 us later. Run it on every
                          port of the top too.
``stray_idle_slot``       Link up and idle, no job. Flip bit 17 of   A, B and C complete with no error
                          lane 2's word in one idle slot, then send  (SEQ_ERRORS 0, no error drain word,
                          three middle-hop jobs A, B and C of 2      JOBS_DONE 3). The stray flit returns no
                          flits each, intact.                        credit (6 toggles for 6 flits), and STATUS
                                                                     shows rxq 0 at the end.
``lane_slip``             Last-hop job A of 40 flits, then last-hop  Only A ends with an error, or A completes
                          B, C and D of 2 flits, all described and   with CRC-failed flits taken. B, C and D
                          staged first. After A's first 37 flits,    complete with no error.
                          lane 0 arrives one word late. Send B, C
                          and D intact, after the marker, 1 us
                          after the relock. Run it on every seed.
``tx_reset_drop``         Link up and idle. Middle-hop job J of 2    The port loses its lock and relocks, and
                          flits, the last on the link, described     the marker names J#1. J ends with an error
                          and staged. Reset the upstream transmit    within a few us: one error drain word,
                          side while J#0 and J#1 wait in its         SEQ_ERRORS 1, and both its flits sent
                          transmit buffer.                           downstream with scales 0xFF.
``rx_reset_drop``         As ``tx_reset_drop``, but assert the       After the relock the marker names J#1, and
                          port's ``rx_rst_n`` for its minimum        J ends with an error as in
                          length (32 receive cycles) as the          ``tx_reset_drop``.
                          upstream issues J#0, so that both flits
                          reach the link during the reset.
``lock_loss_drop``        As ``tx_reset_drop``, but break one        After the relock and the ready rise the
                          alignment word on every lane as the        marker names J#1, and J ends with an error
                          upstream issues J's two flits, so that     as in ``tx_reset_drop``.
                          the upstream sees ready fall and drops
                          both at its transmit buffer.
``marker_undescribed``    As ``tx_reset_drop``, but write J's        J ends with an error at its check without
                          descriptor and staging data only after     reading a flit, and the port then takes
                          the marker has arrived.                    the next job's flits as usual.
``marker_first_flit``     After a core reset of both ports, reset    The marker names J#0 and is used although
                          the upstream transmit side while the       no flit has entered the queue. J ends with
                          first flit of middle-hop job J (1 flit)    an error (SEQ_ERRORS 1).
                          is in its transmit buffer, before any
                          flit has reached the port.
``crc_after_loss``        Middle-hop jobs J of 2 flits and K of 1    J ends with an error and sends no more, so
                          flit, the last on the link. J#1 arrives    K takes the CRC-failed flit with scales
                          with its type field hit, and K#0 arrives   255 and completes (SEQ_ERRORS 1,
                          with a bit of its job number flipped so    CRC_ERRORS 2, no error drain word for K).
                          that its CRC fails and it names J.
``damaged_credits``       An idle slot with bit 45 of lane 1 set.    The idle slot returns no credit and
                          A middle-hop job of 3 flits whose flit 1   leaves the queue empty. The type hit
                          has type 5, then a clean job of 1 flit.    alone ends its job as a lost flit does.
                          Then twelve middle-hop jobs of 3 flits     Every credit returns, exactly the twelve
                          whose flit 1 has a type bit (type 3, 5 or  hit jobs end with an error (SEQ_ERRORS
                          9) and an element bit flipped, each        and CRC_ERRORS 12), the clean jobs
                          followed by a clean job of 1 flit, then a  complete, and STATUS shows no job
                          clean job of 2 flits.                      active or pending.
``damaged_in_losses``     Middle-hop jobs J and K of 1 flit, K the   J and K both end with an error (two
                          last on the link, staged with issue        error drain words, SEQ_ERRORS 2), every
                          disabled. Reset the upstream transmit      credit returns, and STATUS shows no job
                          side while J's flit waits in its transmit  active or pending. Not yet in the
                          buffer, let K's flit arrive after the      testbench.
                          marker with its type field and an element
                          bit hit, then enable issue.
``marker_hit``            As ``tx_reset_drop``, with J the only      J ends with an error as after an intact
                          job after a reset of every domain, and     marker (SEQ_ERRORS 1), and STATUS shows
                          one bit of the marker flipped: bit 9, 1,   no job active or pending.
                          40, 93 or 200, one per round.
``core_transmit_marker``  First-hop job F of 16 flits with the       The marker after the relock names F#11,
                          downstream holding its credits, so F#0 to  downstream ready rises once, and a
                          F#11 issue. Once 8 have arrived, assert    middle-hop job of 2 flits then runs
                          the port's core and transmit resets        clean.
                          together at their minimum lengths.
``cfg_offer_pattern``     With four descriptors pending, offer a     The write is taken at its first offer
                          ``DESCRIPTOR`` write every other cycle,    at least two cycles after the pop, and
                          then let a job start. Repeat with a read.  ready stays 1 until then. The read is
                                                                     taken at its second offer.
========================  =========================================  ==========================================
