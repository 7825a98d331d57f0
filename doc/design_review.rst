Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. A second set of cases came from a later reading of the plan and the
requirements. Every finding below held for the plan and was fixed in
the plan or in this specification. No requirement was eased. The last column names the test or
run that covers the finding. Where that test has not yet run, or has run and failed, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4-flit transmit buffer with slots held from issue has a loop of about 21.8 ns, so it
       carries one flit every 5.4 ns, 55% of line rate.
     - high
     - 8-flit transmit buffer, slots counted from issue; the loop is derived in the
       specification (Transmit buffer) and the drain credit pool is sized the same way.
     - bench run ``test=workload``: 20.63 G elements/s at port 3, 0.971 of 21.25, below the goal of
       0.98 and listed open (the drain sets, not the transmit buffer, limit it)
   * - R2
     - The receive latency counted two receive stages as core cycles and left out the pointer
       flight and the crossing's phase, 8.8 to 9.2 core cycles against 8.
     - high
     - Capture straight into the elastic buffer entry, read from the second synchronizer stage
       with compare and read in one cycle; about 3.5 ns. Budget in ps in the specification.
     - bench runs ``test=skew`` and ``test=numerics``: 2 cycles against 8
   * - R3
     - Rising-edge capture at the pins with a 150 ps receive tree misses hold by about 85 ps at
       SS on all 320 bits.
     - high
     - Capture on the falling edge of ``rx_clk_L``, about 210 ps setup and 670 ps hold slack.
     - full sign-off run of the routed partition: setup and hold of the receive ports pass at
       SS, TT and FF in mode func (record 008)
   * - R4
     - A reset of one side of a Gray FIFO in mid-traffic lets the core see a false "not full"
       and the transmit side resend old flits with valid CRCs.
     - high
     - Every Gray FIFO resets as one unit, closed until both sides are out of reset; flits
       during a transmit reset dropped and counted, slots restored; the transmit credit count
       waits for the downstream's restart; minimum reset lengths.
     - bench run ``test=resets`` (each reset alone in mid-traffic at its minimum length across
       the phases of the link clock, an access in the first cycle after a core reset, and all
       resets together, against a downstream receiver built as the specification says) and its
       phase ``restart`` (transmit and core resets: the downstream's framing, and flits in flight
       never beyond its free entries)
   * - R5
     - With 3 words of skew and a late synchronizer on the slow lane, an 8-word elastic buffer
       with a full check drops a word.
     - medium
     - 8 words, no write-side full check; skew beyond three words is an alignment error, and a
       search time-out drops the held alignment words (specification, Elastic buffer depth).
     - bench run ``test=skew`` (3 and 4 words of skew) and its phase ``search`` (search with one
       lane's alignment word missing, with an assertion that no elastic buffer is overrun)
   * - R6
     - The issue rule needed an incoming flit, so a first hop never issued, and a last hop took
       credits that never return.
     - high
     - Issue rule by hop; a ring step of at most ``C`` - 1 first-hop flits (see S1).
     - protocol model of the ring; bench runs ``test=hops`` and ``test=ring``: pass
   * - R7
     - ``LANES`` other than 8 or 16 splits a block or a staging word across a cycle; at 8 lanes
       a 16-stage pipeline takes 23 cycles.
     - high
     - ``LANES`` is 8 or 16, built at 16; the stage table totals at most 19.
     - stage table in the specification; flit latency of 19 cycles in ``test=skew`` and
       ``test=numerics``
   * - R8
     - A descriptor that follows its job's staging data reaches the registers while the previous
       job still runs, and 68 flits run with the next job's settings.
     - high
     - A descriptor is bound to the set that holds its job's first word and becomes active when
       that job's first flit issues.
     - protocol model of the issue pipeline; bench runs ``test=hops`` (back-to-back jobs) and
       ``test=config``, phase ``descriptors`` (each job runs with its own descriptor)
   * - R9
     - A core stage budget of 590 ps left too little for clock-to-output, setup and derate.
     - medium
     - 480 ps per stage inside a partition, 380 ps across levels, boundary paths registered on
       both sides.
     - full sign-off run of the routed partition: setup and hold met in mode func at every
       corner (record 008); the top misses setup and is listed open (record 009)
   * - R10
     - The planned 140 x 117 um partition is at 66% before scan, tree and repair; the SRAM field
       does not fit west of the notch.
     - high
     - Partition about 151 x 126 um, top about 712 x 395 um, corrected after the first
       synthesis.
     - floorplan check at both levels: passes on the corrected outlines (partition 221 x 185 um,
       top 935 x 519 um), which the measured cell count forced; layout figures of the routed
       partition: 64.5% utilization (record 007)
   * - R11
     - An E4M3 element of 448 at a large scale overflows FP32; NaN scales and elements have no
       rule.
     - medium
     - Saturation, NaN and overflow rules in the specification (Reduction).
     - model cases; bench run ``test=numerics``: pass
   * - S1
     - Ring steps of ``C`` flits deadlock any ring of three or more engines; a model of two
       engines has no middle hop and cannot show it.
     - high
     - A ring step originates at most ``C`` - 1 flits; the message model has three engines.
     - protocol model of the ring (its counterexample configuration shows the deadlock); bench run
       ``test=ring`` (a step of 12 flits stalls, steps of 11 complete): passes
   * - S2
     - A receive reset alone loses the upstream credits for the flits that arrive during it, and
       the link stops.
     - high
     - Link restart: the credit return carries a ready bit; the upstream engine stops while it
       is low and reloads ``C`` credits when it rises.
     - bench runs ``test=resets``, ``test=link`` and ``test=ring``, phase ``ringlock`` (a lost
       lock in a busy ring of four, which must finish every step)
   * - S3
     - The outcome of a CRC failure was not defined, and both natural readings give wrong
       results downstream.
     - medium
     - The flit keeps its position and is sent with NaN scales, so the error reaches the last
       hop; its residuals are NaN. It is discarded only when its header names a job that has
       ended.
     - bench runs ``test=errors`` and ``test=sequence``, phases ``discards`` and ``lossy``, and
       the partition bench's run ``sequence``; model cases
   * - S4
     - Flits dropped in a transmit reset make the next engine add later flits to the wrong
       shard, with correct CRCs.
     - high
     - Job number and flit index in the header, checked before issue; a mismatch ends the job
       with an error and the next job starts at its first flit. A transmit reset restarts the
       link, which ends the downstream's active job.
     - bench runs ``test=sequence``, phase ``discards`` (the errored job's later flits are
       discarded with their credits, also during a first-hop job), ``test=resets``, phase
       ``restart`` (framing and flits in flight after transmit and core resets) and
       ``test=ring``, phase ``ringreset`` (a transmit reset in a ring of four, which must finish
       its steps with errors only on the jobs that lost flits)
   * - S5
     - The FP32 overflow threshold of the plan was wrong by eight binades; at the wrong threshold
       the exponent field wraps and a huge value becomes a tiny one.
     - medium
     - Decoding overflows when the element's exponent plus the scale's exponent is 128 or more,
       and gives an infinity, which makes the block bad (NaN scale).
     - model cases for 448 at every scale from 2^119 to 2^127; bench run ``test=numerics``: pass

Later findings
--------------

The specification's own review, the protocol models and cases run at the ports of both levels
added these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A receive reset shorter than the upstream flush lets a flit issued before the restart
       arrive after the credits are reloaded, so C + 1 flits meet C queue entries.
     - high
     - The upstream engine drops flits at its transmit buffer write while downstream ready is
       low; the minimum receive reset covers the flush of its buffer.
     - protocol model of the ring; bench runs ``test=link`` and ``test=resets``, the latter with
       its phase ``restart`` (flits in flight never beyond the downstream's free entries)
   * - P2
     - Discarding the flit that shows a sequence error throws away the next job's first flit, so
       that job fails too.
     - medium
     - A head flit of another job with index 0 is kept for the next job.
     - protocol model of the issue pipeline; bench run ``test=sequence`` and its phase
       ``discards``
   * - P3
     - With its descriptor queue full, the partition held ``cfg_ready`` low for every access, so
       a STATUS read waited behind descriptors of a stalled ring step.
     - medium
     - Descriptor queue of four entries; only a ``DESCRIPTOR`` write waits while four are
       pending, and reads and ``CONTROL`` writes are taken.
     - bench runs ``test=ring`` and ``test=config``, phase ``descriptors`` (reads and
       ``CONTROL`` writes taken while four descriptors are pending)
   * - P4
     - A job whose last flits were lost waits for ever if no flit of another job arrives.
     - low
     - A link restart ends the active job with an error, a middle-hop job that ends with an
       error sends its remaining flits with NaN scales, a flit lost to a corrupted type field
       enters the queue as a lost flit and fails the check of the job that meets it, and after a
       restart the jobs up to the flit that the upstream engine's restart marker names end at
       their check (P23). A marker hit by one bit error is corrected (P24), and the record that it
       names outlives a core and a transmit reset together (P25). A marker hit by two or more bit
       errors, and a reset of all three domains of the upstream engine together, still leave such
       a job waiting (open).
     - protocol models; bench runs ``test=sequence``, ``test=ring`` and ``test=resets``, phases
       ``held``, ``ringlock``, ``ringreset``, ``ringend``, ``ringwait`` and ``lostqueue``;
       partition bench runs ``sequence`` and ``restart``
   * - P5
     - The plan counts ten Gray buses per port, four of them the lanes' read pointers, but a lane
       buffer with no write-side full check (R5) has no read pointer to send back.
     - low
     - None: a port has six Gray buses, and the bus report is to cover those six.
     - the Gray-bus report, not built yet
   * - P6
     - Five ``DESCRIPTOR`` writes in consecutive cycles are all taken, and the fifth overwrites
       a pending descriptor, so a job runs with another job's seed.
     - high
     - A ``DESCRIPTOR`` write while four are pending is held with ``cfg_ready`` at 0 until a job
       starts; at the top no beat behind it is taken.
     - bench run ``test=config``, phase ``descriptors`` (five ``DESCRIPTOR`` writes in
       consecutive cycles, each job with its own descriptor)
   * - P7
     - A flit whose CRC failed after a sequence error is discarded as a flit of the errored job,
       and the next job runs on the flits of the one after it.
     - high
     - The last two errored jobs and the last completed job are held, and a flit that names
       one of them is discarded whatever its CRC, unless it is exactly the flit that a job waits
       for.
     - bench run ``test=sequence``, phases ``discards``, ``lossy`` and ``held``; partition bench
       run ``sequence``
   * - P8
     - Flits of an errored job that arrive after a first-hop job has started stay in the receive
       queue, and the upstream loses their credits for good.
     - high
     - The errored job's number is held apart from the active job's, and its head flits are
       discarded in any cycle and at any hop until another flit reaches the head.
     - bench run ``test=sequence``, phase ``discards``
   * - P9
     - A set that takes the next job's words while the other drain set is busy is cut in the
       middle of a job when the other set frees.
     - medium
     - A drain set closes only at 256 words or at a job's last word.
     - bench run ``test=backpressure``, phase ``packets`` (every ``DRAIN`` packet holds 256
       words or ends a job)
   * - P10
     - ``CONTROL[1]`` clears the error counters a cycle after ``CONTROL[0]`` takes the same write,
       so a read in the next cycle returns the old count.
     - low
     - Both bits take effect on the next cycle.
     - bench run ``test=errors``, phase ``counters``
   * - P11
     - After a transmit or core reset the port sends flits right after its new alignment word
       to a downstream still locked to the old framing, and after a core reset it reloads C
       credits against a downstream that still holds flits.
     - high
     - A period of zero words after the reset makes the downstream lose its lock, and the
       credit count waits for ready to be seen low and rise.
     - bench run ``test=resets`` and its phase ``restart``
   * - P12
     - After one lost lock in a busy ring, ready stays low while the queue holds a flit of a
       job that needs a credit from downstream, and the ring deadlocks.
     - high
     - A lost lock empties the receive queue, and ready rises once the deskew has locked again.
     - bench run ``test=ring``, phase ``ringlock`` (a lost lock in a busy ring of four, which
       must finish every step)
   * - P13
     - A transmit reset of one engine in a ring drops about 40 flits while the port keeps
       issuing, and the downstream job short of its last flits stops the ring.
     - high
     - A transmit reset stalls transmitting issue until the downstream has restarted, and the
       restart ends the downstream's active job with an error.
     - bench run ``test=ring``, phase ``ringreset``; protocol model of the issue pipeline (tx
       reset)
   * - P14
     - The deskew compares buffer entries with the alignment word in ``core_clk``, and a lane
       that holds its alignment word while another's is missing is overrun in search, so an
       unsynchronized value reaches control registers.
     - high
     - The flag is compared at capture in ``rx_clk`` and stored with the word, a search
       time-out drops the held alignment words, a failed alignment check drops the words that
       failed, and the crossing waiver names its destinations.
     - bench run ``test=skew``, phase ``search``, with the lane buffer's assertion that no word
       is written over an unread entry; sign-off crossing check
   * - P15
     - The partition's scan stitch pairs only bussed synchronizer first stages, so one-bit first
       stages can end a chain or feed another flop.
     - medium
     - Each first stage is followed at once by its second stage, bussed or one-bit.
     - floorplan and scan check; ``make scan-sim``
   * - P16
     - With three descriptors pending and a ``DESCRIPTOR`` write held, ``cfg_ready`` alternates
       every cycle, and the top offers a held access once every 2 + 2 x ``PIPE_STAGES`` cycles,
       so every offer can meet ready at 0 and the port stops.
     - high
     - ``cfg_ready`` is decided from the access at the pins, so a held access is taken at its
       first offer once it can be.
     - bench run ``test=config``, phase ``pending``; partition bench run ``descriptors``
       (offers every 2, 4 and 6 cycles)
   * - P17
     - After a sequence error a CRC-failed flit of the errored job is taken by the next job, and
       a first flit of a job that has already completed stays at the head and fails every later
       job.
     - high
     - Discards of held jobs (P7): a CRC-good flit of a held job is discarded, a CRC-failed one
       only while its errored job may still send flits (P19).
     - partition bench run ``sequence``; bench run ``test=sequence``, phase ``lossy``
   * - P18
     - A lost lock in a ring's last step ends the middle hop with an error, and the engines
       downstream wait for its remaining flits until a core reset.
     - high
     - The errored middle hop sends its remaining flits with NaN scales, and the jobs whose flits
       a restart took end at their check (P19).
     - bench run ``test=ring``, phases ``ringend`` and ``ringwait``; partition bench run
       ``restart``
   * - P19
     - A restart that takes the flits of a job that has not started and the first flits of the
       job behind it leaves the second job waiting: the first job's failed check discards the
       second job's next flit. A CRC-failed flit that names a held job by its untrusted header
       is discarded, and a job whose only flit it was waits until a core reset. A lost flit
       followed by a CRC-failed one is taken in the lost flit's place, and the job then waits
       for a flit that has already come.
     - high
     - A failed head flit stays for the job of any pending descriptor behind the failing job. A
       CRC-failed flit is discarded only as the next flit of a held errored job that may still
       send flits (P23), and is taken when it names the completed job. A lost flit fails the
       check of the job that meets it. After a restart, the jobs up to the one named by the
       upstream engine's restart marker end with an error at their check unless their own next
       flit is at the head (P23).
     - partition bench runs ``restart`` (steps ``restart_queued``, ``restart_unstarted``,
       ``restart_split``) and ``sequence`` (steps ``lost_then_crc``, ``crc_names_done``,
       ``crc_names_other``); bench run ``test=resets``, phases ``lostqueue``, ``lostcrc`` and
       ``lostsearch``, and ``test=sequence``, phase ``heldcrc``, on every port; protocol models
   * - P20
     - The wait limit of 4,096 cycles, armed at every link restart, ends a job whose flits all
       come when its upstream engine takes longer than 2.9 us to send them.
     - high
     - No time limit: a job ends with an error only for a loss that the port saw.
     - partition bench run ``restart``, step ``restart_idle``; bench run ``test=resets``, phase
       ``slowupstream``, on every port
   * - P21
     - A flit dropped for its type field returns no credit, so the upstream engine runs a credit
       short, and after twelve such flits it holds none.
     - medium
     - The lost flit enters the queue and returns its credit when it leaves.
     - partition bench run ``sequence``, steps ``type_loss_credits``, ``type_loss_last`` and
       ``type_loss_middle``; bench run ``test=sequence``, phase ``held``
   * - P22
     - A bit error in an idle slot, or a slot whose lane 0 slipped by a word, enters the queue as a
       lost flit with a header of zeros or element bits. Trusted by that header it stays at the
       head, fails every later job's check and returns a credit that was never spent, so one bit
       error ends intact jobs and stops the port.
     - high
     - A flit with set bits in one lane is kept only as a data flit or a lost flit that passes its
       CRC with type 1 put back. Every other such flit leaves the queue again with no credit and no
       effect on any job. A flit with set bits in more than one lane used a credit and is kept
       (P26), unless it is a restart marker.
     - partition bench runs ``sequence`` (step ``idle_bit_error``) and ``restart`` (step
       ``lane0_slip``); bench run ``test=resets``, phase ``idlebit``, on every port
   * - P23
     - The flits that an upstream engine drops at its transmit buffer or its own reset, and those
       on the link during a receive reset, are not seen by the receiver, so a job that lost only
       such flits and is the last on its link waits until a core reset. A CRC failure in the job
       number of the flit after a loss can make it name an open errored job, and it is then
       discarded.
     - high
     - After every ready rise the upstream engine sends a restart marker naming its last
       transmitting flit, and the jobs up to it end at their check. A CRC-failed flit's header is
       read only to see that it names exactly the flit that a job waits for; otherwise it counts
       as the next flit of the older errored job that may still send flits.
     - partition bench runs ``restart`` (steps ``tx_reset_drop``, ``rx_reset_drop``, ``lock_drop``
       and ``core_reset_marker``) and ``sequence`` (step ``crc_job_after_loss``); bench runs
       ``test=resets``, phases ``txdrop`` and ``rxdrop``, and ``test=ring``, phase ``ringdrop``, on
       every port; protocol models (``ring_no_marker``, ``ring_marker_unknown``,
       ``ring_marker_unkept``, ``ring_crc_header``, ``pipeline_no_marker``)
   * - P24
     - A restart marker hit by one bit error fails its own CRC and is dropped, so the losses of that
       restart stay unknown, and a job whose flits the restart took and that is the last on its
       link waits until a core reset.
     - high
     - The receiver corrects one bit error anywhere in a marker from the syndrome of its code; a
       hit in another lane leaves the code good. Every double error is detected, never corrected
       to another marker.
     - partition bench run ``restart``, step ``marker_hit`` (bit 9, a type bit, bit 40, a code
       bit and a bit in lane 1)
   * - P25
     - A core and a transmit reset of the upstream engine asserted together clear its record of
       the last transmitting flit, so its marker names no flit and the downstream's last job waits
       until a core reset.
     - high
     - The record is cleared only when the core, transmit and receive resets are asserted
       together, as at power-on. That case is still open for a job that is the last on its link.
     - partition bench run ``restart``, step ``core_transmit_marker``
   * - P26
     - A data flit hit in its type field and in one more bit is removed as not a data flit, with
       no credit, so each such hit leaks a credit and twelve stop the link.
     - high
     - Such a flit, with set bits in more than one lane, is kept as a damaged flit. Its header is
       not trusted, it is never taken, the job that meets it ends with an error, and it returns
       its credit when it leaves.
     - partition bench runs ``sequence``, step ``damaged_credits``, and ``restart``, step
       ``lane0_slip``
