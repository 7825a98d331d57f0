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
       during a transmit reset dropped and counted, counts restored; minimum reset lengths.
     - bench run ``test=resets``: passes
   * - R5
     - With 3 words of skew and a late synchronizer on the slow lane, an 8-word elastic buffer
       with a full check drops a word.
     - medium
     - 8 words, no write-side full check; skew beyond three words is an alignment error
       (specification, Elastic buffer depth).
     - bench run ``test=skew``: passes (an error is counted at 4 words of skew plus phase)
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
     - protocol model of the issue pipeline; bench run ``test=hops`` (back-to-back jobs): passes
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
     - bench runs ``test=resets`` and ``test=link``: pass
   * - S3
     - The outcome of a CRC failure was not defined, and both natural readings give wrong
       results downstream.
     - medium
     - The flit keeps its position and is sent with NaN scales, so the error reaches the last
       hop; its residuals are NaN.
     - bench run ``test=errors``; model cases: pass
   * - S4
     - Flits dropped in a transmit reset make the next engine add later flits to the wrong
       shard, with correct CRCs.
     - high
     - Job number and flit index in the header, checked before issue; a mismatch ends the job
       with an error and the next job starts at its first flit.
     - bench runs ``test=sequence``, ``test=errors`` and ``test=resets``: pass
   * - S5
     - The FP32 overflow threshold of the plan was wrong by eight binades; at the wrong threshold
       the exponent field wraps and a huge value becomes a tiny one.
     - medium
     - Decoding overflows when the element's exponent plus the scale's exponent is 128 or more,
       and gives an infinity, which makes the block bad (NaN scale).
     - model cases for 448 at every scale from 2^119 to 2^127; bench run ``test=numerics``: pass

Later findings
--------------

The specification's own review and the protocol models added these cases.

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
     - protocol model of the ring; bench run ``test=link``: pass
   * - P2
     - Discarding the flit that shows a sequence error throws away the next job's first flit, so
       that job fails too.
     - medium
     - A head flit of another job with index 0 is kept for the next job.
     - protocol model of the issue pipeline; bench run ``test=sequence``: pass
   * - P3
     - With its descriptor queue full, the partition held ``cfg_ready`` low for every access, so
       a STATUS read waited behind descriptors of a stalled ring step.
     - medium
     - Descriptor queue of four entries.
     - bench run ``test=ring``: passes
   * - P4
     - A job whose last flits were lost waits for ever if no flit of another job arrives.
     - low
     - None: a core reset ends it, and the specification states the limit.
     - protocol model of the issue pipeline (its ``strict_end`` configuration); bench run
       ``test=sequence``

   * - P5
     - The plan counts ten Gray buses per port, four of them the lanes' read pointers, but a lane
       buffer with no write-side full check (R5) has no read pointer to send back.
     - low
     - None: a port has six Gray buses, and the bus report is to cover those six.
     - the Gray-bus report, not built yet
