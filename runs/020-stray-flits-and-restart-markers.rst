Stray flits, restart markers, and both levels again
===================================================

All runs of this record were made on one machine of the usual kind (15 processors, 47 GB), from
empty build folders, at the commits named below.

Two faults remained in the error handling at the ports. A flit that was never a data flit (an idle
slot hit by one bit error, or the words of a slot in which lane 0 slipped by a word) entered the
receive queue as a lost flit, and its header of zeros or element bits was trusted: it stayed at the
head, failed the check of every later job and returned a credit that the upstream engine had never
spent, so one bit error ended intact jobs and could stop a port. And a job whose flits the upstream
engine dropped at its transmit buffer or at its own reset, or whose flits were on the link during a
receive reset, waited until a core reset when no later flit showed the loss. A CRC failure in the job
number of the flit after a loss could also make that flit name an open errored job and be discarded.
The rules that the repairs leave are stated once, in the specification (Flit format, Link restart,
Receive queue and credits, Sequence check and errors), the interface chapter (``CRC_ERRORS``,
``SEQ_ERRORS``, ``TX_DROPPED``), the integration notes (Resets) and the protocol chapter.

The repairs
-----------

* The receive queue classifies each flit one cycle after it enters, from its own bits (commit
  b9780a9). A flit whose type is not 1 stays as a lost flit only when its CRC passes with type 1
  put back, and its header is then trusted. A type-1 flit whose CRC fails stays as a CRC-failed
  flit only when its set bits span more than one lane. Every other flit leaves the queue again,
  with no credit toggle and no effect on any job.
* After every ready rise the transmitter sends a restart marker ahead of every later flit, with
  no credit (b9780a9, 0ca3ab3). It names the last transmitting flit that the port issued, sent
  or dropped, and carries the CRC of its header in lane 0, so a marker that the link hits is
  removed like a stray flit. The record survives a core or a transmit reset alone and is cleared
  when both are asserted together (76835ef). The marker waits for a cycle with no flit header, so
  that the flit latency is unchanged (0ca3ab3).
* The receiver ends the jobs up to the marker's flit at their check (b9780a9). It does not use the
  first marker after its own core reset, nor a later one that names the same flit before a flit
  has been kept (db97a7a), and it takes the losses up to the marker's job whether or not that job's
  descriptor is pending yet (d0ef8dc, from the message model's ``ring_marker_unknown`` trace). The
  last flit queued at the restart and the deskew's count of flits dropped in the search, which the
  marker replaces, are removed.
* The header of a CRC-failed flit is read only to see whether it names exactly the flit that a job
  waits for. Any other CRC-failed flit is taken as the next flit of the older errored job that may
  still send flits, whose next index the port now keeps, and otherwise by the job that meets it
  (b9780a9).

Each repair has a failing test
------------------------------

Before is the RTL of commit a45810b, after the RTL of commit d0ef8dc. With the committed benches
every new step and phase fails on a45810b, most of them because that RTL sends no marker and takes
the upstream's marker for a lost flit. To show each fault on its own, each bench was also run in an
uncommitted copy that sends no markers, on a45810b:

.. list-table::
   :header-rows: 1

   * - Fault
     - Step or phase
     - Before (bench without markers, a45810b)
     - After
   * - one bit error in an idle slot (bit 17 of lane 2's word 0, and bit 0 of lane 0)
     - partition ``sequence``, step ``idle_bit_error``; top ``resets``, phase ``idlebit`` on every
       port
     - ``receive queue holds 1 flits after the idle slot with bit 17 of lane 2's word set``; at the
       top the stray slot is kept (rxq 1) and job A ends with an error
     - pass: A, B and C complete, 6 toggles for 6 flits
   * - lane 0 one word late after 37 flits of A; B, C and D sent after the relock
     - partition ``restart``, step ``lane0_slip`` (three type patterns)
     - ``drain word 149 ... end 1 error 1`` (B ends with an error) and ``receive path returned more
       than 12 credits``
     - pass at seeds 1 to 12: only A ends
   * - the upstream's transmit reset drops J#0 and J#1 in its buffer
     - partition ``restart``, step ``tx_reset_drop``; top ``resets``, phase ``txdrop`` on every port
     - ``job J still waits 600 cycles after the relock, with no error drain word``; at the top
       ``port 0 job 1001 still waits 4000 cycles after the relock, with its flits lost``
     - pass: J's error drain word 26 cycles after the relock
   * - J's flits on the link during the port's receive reset
     - partition ``restart``, step ``rx_reset_drop``; top ``resets``, phase ``rxdrop``
     - as for ``tx_reset_drop``
     - pass
   * - a lost lock while J's flits are in the upstream's pipeline
     - partition ``restart``, step ``lock_drop``
     - as for ``tx_reset_drop``
     - pass
   * - a ring port's transmit reset drops the flits of the last job on its link
     - top ``ring``, phase ``ringdrop``
     - port 2's last hop never ends (``JOBS_DONE reads 3, expected 4``)
     - pass
   * - E's flit 2 fails its CRC after E ended on its lost flit 1
     - partition ``sequence``, step ``crc_job_after_loss``, second variant
     - ``drain word 18 element 0: 7fc0 ..., expected c160``
     - pass
   * - the port's own record of its last flit across its core reset
     - partition ``restart``, step ``core_reset_marker``
     - ``port sent no restart marker within 3000 cycles of its core reset``
     - pass: the marker names F#11

The step ``crc_job_after_loss`` has two variants. The first, in which F#0 fails its CRC in its job
number after E's last flit has been seen, passes on a45810b too, since that RTL already takes the
flit once E may send no more, so it shows no fault of its own. The top bench's phase ``resetloss``
(a core reset after a marker set losses for a job not yet described) and ``heldtype`` (a lost flit
of a new job while an errored job may still send flits) were added for two mutants that survived
sign-off's first mutant check (below). Both benches model the marker at both ends of the link: the
upstream models send it after every rise of ``rx_credit[1]``, and the downstream models check that
the port sends one after every rise of ``tx_credit[1]``, naming its last transmitting flit.

The top bench now accepts one search time-out after each reset: if an alignment word arrives while
the four lane buffers reopen one by one, only some lanes hold it, and the search times out once and
counts it in ``ALIGN_ERRORS``, which the specification allows (Elastic buffer depth). It was seen in
the four-state simulator's ``sequence`` run, phase ``held``, on port 3, and happens on the RTL of a45810b too.

The partition bench's Verilator build takes about 24 minutes against 9.5 before, since its new
steps grew the generated code from 19.7 MB to 25.0 MB.

Protocol models
---------------

The message and pipeline models follow the new rules, with a bit error in an idle slot and a
transmit reset that drops the flits in the transmit buffer among their faults. ``make model``
passes (4 threads):

.. code-block:: text

   model: ring_messages with ring step C - 1
       10144008 states, 72574408 rules fired in 163s.
   model: issue_pipeline
       13812988 states, 68631106 rules fired in 77s.
   model: issue_pipeline with flits dropped upstream
       17792821 states, 86617901 rules fired in 104s.
   model: cfg_handshake
       56 states, 260 rules fired in 0s.

``make model-counterexample`` gives each of its thirteen variants its expected error, among them
``ring_no_marker``, ``ring_marker_unknown`` (a marker that names a job whose descriptor is not yet
written is ignored), ``ring_marker_unkept`` (no marker is used until a flit has been kept),
``ring_stray_kept`` and ``ring_crc_header``. The variants whose mechanism is gone
(``ring_no_count``, ``ring_no_queue_reach``, ``ring_crc_done_discarded``, ``ring_tx_drop``,
``pipeline_drop_last``, ``pipeline_keep_next``) were removed. ``make model-ring-two-flit`` passes
(42,287,504 states in 892 s). ``make model-ring-two-flit-any`` was not run. The first two
variants' traces led to commits d0ef8dc and db97a7a.

Commit bf2d576 moves a declaration ahead of its first use, which synthesis and the four-state simulator warned of.
Commit 0ca3ab3 takes back a hold of one cycle on every transmitting issue after a ready rise that
b9780a9 had added to keep the marker's header apart from a flit's; the marker now waits for a
cycle without a flit header instead. No bench figure moved with it: ``test=skew`` gives a flit
latency bound of 19 cycles and ``test=numerics`` one of 20 before and after, the latter since the
markers shift the link slots of that run.

Both levels again
-----------------

The partition was laid out from commit d0ef8dc: 121,743 cells, a die of 222.21 x 185.76 um (the
floorplan sizes it from the cell area), +4.83 ps setup and +10.05 ps hold in the final stage, no
router violation and no wiring fault. Its outline moved by 0.70 x 0.76 um, and the top was laid out
four times on it, all from empty top folders on the same partition build:

.. list-table::
   :header-rows: 1

   * - Top run
     - Clock tree (SS, to the top's registers)
     - Global route
     - Detailed route and after
   * - as the flow stood (tree skew limit 60 ps)
     - 956.5 ps, 25 levels, 757 buffers
     - -284.89 ps, TNS -287.7 ns, 19 edges over
     - 3,713 violations after 11 rounds; -178.04 ps at the ECO stage's start; stopped
   * - tree skew limit 105 ps
     - 730.1 ps, 20 levels
     - -272.45 ps, TNS -27.6 ns, 24 edges over
     - final -94.26 ps, TNS -7.0 ns, 3,962 violations, no wiring fault; not kept, since the
       channel between ``u_port0`` and the SRAM field came to 12.96 um against 12 um
   * - field one grid step lower (channel 10.80 um)
     - 757.1 ps, 17 levels
     - -625.54 ps, TNS -335.6 ns, 1,082 edges over
     - stopped at detailed route (234,388 violations after two rounds)
   * - partition row 4 rows higher (channel 11.88 um, commit df0d7af)
     - 770.5 ps, 18 levels
     - -149.12 ps, TNS -62.2 ns
     - final -140.24 ps, TNS -48.4 ns, hold +11.56 ps, 6,543 violations and 4 loops; kept

With a limit of 60 ps the tree builder reported that it kept back 95 ps for what legalizing and
routing add to a tree with skew on purpose, more than the limit, and advised a limit of about 105
ps; in the earlier builds of this record it kept back 73 ps. The tree it built was 7 levels deeper
than in those builds, and the partitions took delay buffers to follow it. The top's own tree now
takes a limit of 105 ps (commit acbb912), within the 120 ps allowed across
levels.

The SRAM field's gap over the partition row is asked at 11 um and rounded up to the SRAM grid of
2.16 um (eight rows). On the old outline that gave 11.56 um, on the new one 12.96 um, which the
layout figures report failed. Lowering the field a step narrowed the strip to 10.80 um, and global
routing ended 1,082 gcell edges short in it. The partition row now rises by whole rows instead,
here 4 rows (1.08 um), so the channel is 11.88 um. The partitions' signal pins are all on M5, so
the rise moves no pin off its track.

Of the 6,543 violations of the kept top, 5,433 lie at y 190 to 205 um, in the strip, 5,376 of them
at x 450 to 600 um over ``u_port2``'s staging pins, as in records 017 and 019. The kinds are
end-of-line keep-out 2,836, shorts 1,580, end-of-line spacing 1,167, cut spacing 512 and metal
spacing 319. The top's setup misses lie in the buffers' drain and configuration paths, which the
repairs of this record do not touch.

Sign-off
--------

The checks ran as subsets, one or two beside each other, since a whole run of either level does not
fit the machine's memory.

Partition, final layout of commit d0ef8dc (``drc`` and ``routing`` also passed on the layout of
commit 0ca3ab3)::

    OPEN  size         1 of 2 items passed, 24 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  equiv        5 of 5 items passed, 206 s
    PASS  crossings    6 of 6 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  rtl          6 of 6 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  electrical   13 of 13 items passed, 719 s
    PASS  parasitics   3 of 3 items passed, 719 s
    PASS  slack        30 of 30 items passed, 723 s
    PASS  corners      11 of 11 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  power        8 of 8 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 2015 s

Setup +8.07 ps and hold +8.78 ps at the signed-off corners, power 64.35 mW on ``test=workload`` at
TT, IR drop 0.817% on VDD and 0.850% on VSS. The size item reads ``1.2128e+05 cells (at most
1.05e+05), buffers and ties aside; 70000 planned``.

Top, final layout of commit df0d7af::

    OPEN  size         1 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  rtl          6 of 6 items passed, 128 s
    PASS  crossings    4 of 4 items passed, 209 s
    PASS  grid         7 of 7 items passed, 379 s
    PASS  macros       11 of 11 items passed, 416 s
    PASS  parasitics   3 of 3 items passed, 939 s
    OPEN  electrical   7 of 13 items passed, 940 s
    OPEN  slack        32 of 36 items passed, 942 s
    PASS  corners      11 of 11 items passed, 942 s
    PASS  power        23 of 23 items passed, 489 s
    OPEN  ir           0 of 2 items passed, 2347 s
    OPEN  lvs          6 of 7 items passed, 1570 s

Setup misses by 150.56 ps at SS (``u_port2/drain_valid`` to ``u_buf2.drain_valid_q``, 2,664 of
33,292 endpoints, 93.05 ns in all); hold is met in mode func and missed in mode shift by 40.44 ps
at SS, 46.22 ps at TT and 51.08 ps at FF; the output budgets are met. Eleven pins are over their
slew limits at SS, the worst ``u_port2/stage_data[164]`` at 0.433 ns against 0.32 ns. Power is
538.2 mW on the workload at TT, and the static drop is 11.111% on VDD and 11.536% on VSS against
2% (record 016's layout read 13.302% and 11.362%). lvs traces 408 shorts between signal nets, where
the router leaves 1,580 shorts. The bench (36 of 36), coverage (99.54% of lines, 98.79% of
branches) and mutant checks pass on RTL commit d0ef8dc; the mutant check caught 26 of 30 and 17 of
20 in control logic before the phases ``resetloss`` and ``heldtype``, and 26 of 30 and 19 of 20
after them. The top's gatesim, drc and clocks checks and its timing audit were not run on this
layout.

The own reports on the final files of both levels: the floorplan and scan check passes on both
levels (the longest chain of the partition holds 12,914 flops against 13,000), the scan shift
simulation passes every chain of both levels, the Gray buses pass (194.1 ps a bit and 29.1 ps of
spread at SS, 90.6 ps and 15.4 ps at FF), the layout figures pass (65.7% and 61.2%, 98 channels,
the widest 11.88 um), and ``core_clk`` reaches 776.5 ps with 160.6 ps of skew across levels at SS
(open; 29.8 ps in each partition). Flat timing of both levels reads -155.79 ps of setup at SS in
mode func (TNS -217.6 ns), misses hold there by 3.38 ps at SS and 24.52 ps at FF, and in mode shift
by 147.27 ps at SS and 85.46 ps at FF.

Mutants
-------

The partition's first mutant check of this record, on the bench before the steps below, caught 28
of 30 (one more proved equivalent) and 18 of 20 in control logic. Its survivors were the prefetch's
``read_ptr[1]`` of record 015, ``!capture`` stuck at 0 in ``capture_pending`` (a marker lost when it
comes in the cycle after a sequence error), ``reset_marker_named`` stuck at 1 (a marker naming job 0
index 0 taken for the first marker after the reset) and ``issue`` stuck at 1 in ``lost_issue`` (the
losses cleared a cycle after they are set). Steps ``marker_offsets``, ``reset_first_job`` and
``lost_jobs`` were written for them, and each failed on a copy of the RTL with its mutation
(``X, M and N still wait 600 cycles``, ``job 0 still wait 600 cycles``, ``P and J still wait 600
cycles``) and passes on the RTL. Step ``crc_older_held`` covers the discard of a CRC-failed flit as
the older held job's next flit, which no test reached (its hand-made mutation fails it with
``SEQ_ERRORS reads 3, expected 2``). It first failed in sign-off's coverage and mutant builds,
though it passed in the four-state simulator: Verilator left the second and third jobs of the assignment pattern
``'{new_job(...), new_job(...), new_job(...)}`` empty, so their flits went out with headers of
zeros and were taken out of the queue as stray flits. The jobs are now set one by one, and the step
passes in both simulators. A marker that names the older of two held errored jobs has no test: by
reading the rules no upstream engine sends one, since the newer job can only have ended on evidence
sent after the older job's flits.

Sign-off's coverage and mutant checks of the partition on the final bench were started at 19:37 and
had no result when this state was landed: four Verilator builds of the partition bench ran side by
side for 35 minutes, and then all sixteen runs (the top bench's twelve and the partition bench's
four) passed in the coverage check's two builds (``BENCH PASS`` in each log, 20:13 to 20:14), but
the coverage figures and the mutant runs had not come when the runs were stopped. The coverage figures above (99.39% and 98.66%) and the first mutant
figures come from the bench before the four steps. The partition's timing audit (clocks, sdc,
constrained, exceptions, ``-j 2``) ran for 2.5 hours beside the other checks and had no result, and
the top's routing check ran for an hour after its lvs check and had none.
