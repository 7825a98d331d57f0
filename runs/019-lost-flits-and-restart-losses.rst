Lost flits, restart losses without a wait limit, and both levels again
======================================================================

All runs of this record were made on one machine of the usual kind (15 processors, 47 GB), from
empty build folders, at the commits named below.

Three faults remained in the error handling at the ports. A job whose lost flits no later flit
showed waited until a core reset. The wait limit of 4,096 cycles, armed at every link restart,
ended jobs whose flits all came when their upstream engine was slower than 2.9 us. A flit dropped
for its type field returned no credit. The rules that the repairs leave are stated once, in the
specification (Link restart, Receive queue and credits, Sequence check and errors, Flit format),
the interface chapter (``CRC_ERRORS``, ``SEQ_ERRORS``) and the protocol chapter.

The repairs
-----------

Commit 76d20ed holds the repairs, and commit a45810b moves their bookkeeping off the critical path
with the same behaviour (below).

* The receive queue takes every flit that is not all zeros. One whose type field is not 1 is a
  lost flit: it fails its CRC and the check of the job that meets it, is never taken, and returns
  its credit when it leaves.
* The wait limit is gone. At a restart the queue's last flit in names the last job that lost
  flits, and after a lost lock the deskew counts the data flit slots that it drops on lane 0 before
  the next alignment word. Once locked again, each middle- or last-hop job that comes to its check
  ends with an error unless its own next flit is at the head, up to the job of the last queued flit
  and then as far as the counted flits reach by job lengths.
* A failed head flit is kept for the job of any pending descriptor behind the failing job, also
  when that job had not started. The configuration block exports the job numbers of the three
  descriptors behind the head.
* A CRC-failed flit is discarded for a held errored job only while that job may still send flits,
  and taken when it names the completed job.

Each repair has a failing test
------------------------------

The partition bench runs each step of runs ``sequence`` and ``restart`` alone with ``+step=NAME``.
Before is the RTL of commit 55dbcbc, after the RTL of 76d20ed, and again at a45810b, both
simulators.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and step or phase
     - Before
     - After
   * - a restart takes P's flits and J#0 before P starts; J#1 comes later
     - partition bench ``restart``, step ``restart_queued``; top ``resets``, phase ``lostqueue``
       on every port
     - ``1 error drain words, expected 2 for P and J``; at the top ``jobs P and J after the lost
       lock did not finish within 6000 ns``, ``JOBS_DONE`` 1
     - pass: two error drain words, ``JOBS_DONE`` 2, J#1's credit returned
   * - lost flit, then a CRC-failed flit of the same job
     - partition bench ``sequence``, step ``lost_then_crc``
     - ``A sent no error drain word within 400 cycles of A#2``
     - pass: A ends at the lost flit, A#2 is discarded, ``CRC_ERRORS`` 2
   * - the only flit of job 5 fails its CRC and names the completed job 4
     - partition bench ``sequence``, step ``crc_names_done``
     - ``job 5 after its flit named job 4 did not finish within 2000 cycles``
     - pass: job 5 completes with NaN
   * - restart on an idle link, job described later, its flits sent 5 us after that
     - partition bench ``restart``, step ``restart_idle``; top ``resets``, phase
       ``slowupstream`` on every port
     - ``M ended with an error while its upstream took 5 us to send its flits``; at the top an
       error drain word about 4,100 cycles after staging and ``SEQ_ERRORS`` 1
     - pass: M completes, ``SEQ_ERRORS`` 0
   * - twelve jobs lose flit 1 to a hit type field
     - partition bench ``sequence``, step ``type_loss_credits``
     - ``34 credits returned for 50 flits``, the upstream left with none
     - pass: every credit returns, ``SEQ_ERRORS`` 12, the clean jobs complete
   * - restart that takes the flits of a job that has not started and J#0 behind it
     - partition bench ``restart``, step ``restart_unstarted``
     - ``job J still waits 600 cycles after the relock, with 1 error drain words of 2``
     - pass

The older tests that relied on the wait limit or on the credit that a type-dropped flit kept were
brought to the new rules: the partition bench's steps ``type_loss_last``, ``type_loss_middle`` and
``restart_split``, and the top's phases ``ringwait`` (the error drain word now within 64 cycles of
the later of the staging release and the relock, 6 cycles after it in this run) and ``held``. The
time bounds of 64, 400 and 600 cycles are the benches' own margins. The flits that the receiver
counts in its search are covered by the partition bench's ``restart_split`` alone; at the top
that count is zero in every phase.

At commit a45810b both benches pass in full in the compiled simulator (the top's twelve runs and
the partition's four), with 20.63 G elements/s at port 3 (ratio 0.971), 19 cycles from flit
register to transmit buffer and 2 cycles of receive latency, as before.

The protocol models
-------------------

Both models follow the new rules and ``make model`` passes at three threads (message model
5,299,416 states in 85 s, pipeline model 16,625,286 states in 107 s, a second pipeline run with
runs of flits dropped upstream that a later flit shows 22,438,760 states in 144 s). Before, the
pipeline model ended in a deadlock. ``make model-counterexample`` passes: its 13 variants each
give their expected error, among them a model with no in-flight count, one with no losses taken
from the queued flits, one that keeps a failed flit only for the next descriptor, one that drops a
lost flit with no credit, and the two open points below. The two-flit ring run passes (50,882,048
states in 1,157 s, against its limit of 1,200 s). The run with a restart at any time
(``model-ring-two-flit-any``) reached its time-out of 20 minutes at about 53.9 million states with
no error, so that configuration is not proved.

Closing the partition's timing
------------------------------

The first form of the repair updated the lost-flit count in the cycle of the decision on the head
flit, and the search count read lane 0's word straight from the elastic buffer head::

    [INFO LPN-0116] The worst path runs from u_rx_queue.read_select\[6\]$_SDFFE_PP0P_/CLK to u_issue.lost_count\[17\]$_SDFF_PP0_/D, with slack -459.045.
    worst slack max -447.13

and the crossing of the buffer entries into ``u_deskew.search_flit`` missed its 500 ps budget by
36.36 ps. In commit a45810b each job's share of the lost flits is worked out from registers in the
cycle of its decision and taken off the count a cycle later (the next decision comes two cycles
later at the earliest), a restart reads the queue's last flit a cycle after the flush and ends the
active job only after that, and the search count reads lane 0's word from the flit word register.
The crossing waiver of the elastic buffer entries names the search registers. The partition's
final stage then read::

    worst slack max 12.99
    worst slack min 10.03
    [INFO DRT-0199]   Number of violations = 0.

The top's strip and a band on the partition's north edge
---------------------------------------------------------

The top's detailed route on that partition stopped after six rounds::

    [WARNING DRT-9910] 11809 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (9393 to 8664 in 16 passes).

Of them, 7,040 lie at x 450 to 600 um and y 175 to 225 um, in the strip between the partition row
and the SRAM field over ``u_port2``'s staging pins, and 1,095 at the foot of the notch, the places
that record 017 traced. Record 017 proposed a band along the partition's north edge kept free of
the partition's own M4 and M6 wires and left open in its abstract. It was tried on this partition,
with a routing obstruction from the global route stage on and the abstract's obstruction cut back:

* With M4 and M6 both held, the partition's own route stopped after five rounds with 18,140
  violations, 17,385 of them in the band, where the staging queue's horizontal wires have only M2
  left.
* With M6 alone, the partition routed clean (+9.71 ps, +10.00 ps). The top built on it placed
  differently: its clock tree came out 977.8 ps deep at 30 levels (against 700.1 ps and 18 levels
  on the partition without the band), the global route stage read -611.81 ps, and the detailed route
  stopped with 67,243 violations (``67243 violations are left after 8 rounds; this layout does not
  close``).

Neither was kept. The band needs a top whose placement and clock tree hold still when the
partition's abstract changes, and this session had no room for that.

The final layouts
-----------------

Both levels were built from commit a45810b (flow and RTL; later commits change only documents,
tests, models and sign-off files) in one build folder. The partition synthesized to 120,868 cells
and its final stage read +12.99 ps of setup and +10.03 ps of hold, with no router violation and
no wiring fault.

The top's flow::

    [WARNING GRT-9014] 21 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    [WARNING DRT-9910] 11809 violations are left after 5 rounds; this call does not close the route.
    shift: 18 wiring faults
    final: round 3, 5 nets routed again: net6684 net6779 net6856 net8527 net8571
    final: wiring faults by kind: Loop 3
    [INFO DRT-0199]   Number of violations = 9652.
    worst slack max -89.70
    worst slack min 2.84

The clock tree stage built a tree of 700.1 ps (18 levels), the ECO stage read -89.64 ps and
+2.71 ps, and the shift stage -62.20 ps of hold in mode shift. The top synthesized to 68,467 cells.

Sign-off
--------

A whole run of the partition with ``--record`` (from 00:22) was stopped by the machine's memory
limit after about 20 minutes, while the top's sign-off subsets ran beside it: the out-of-memory
killer ended its main process. Its lines before that stand::

    OPEN  size         1 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        5 of 5 items passed, 167 s
    PASS  grid         7 of 7 items passed, 213 s
    PASS  crossings    6 of 6 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 510 s

The other checks of the partition were run again with ``--only``, each set in its own folder::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 1560 s
    PASS  electrical   13 of 13 items passed, 1560 s
    PASS  corners      11 of 11 items passed, 1566 s
    PASS  slack        30 of 30 items passed, 1568 s
    PASS  rtl          6 of 6 items passed, 1800 s
    PASS  power        8 of 8 items passed, 4616 s
    figures: power_mw=63.099
    PASS  ir           2 of 2 items passed, 4094 s
    PASS  gatesim      24 of 24 items passed, 4216 s
    PASS  routing      6 of 6 items passed, 2239 s
    PASS  bench        21 of 21 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 2045 s

The worst slack across the partition's modes and corners is +18.8 ps of setup and +8.7 ps of
hold. The IR drop is 0.69% on VDD and 0.73% on VSS. Coverage is 99.79% of lines and 99.31% of
branches, and the mutant check caught 28 of 30 (17 of 20 in control logic). The survivors are the
prefetch's ``read_ptr[1]`` of record 015, bit 9 of the third pending descriptor's job number in the
keep rule, which the bench's later step ``kept_for_third`` catches on a mutated copy (that step
was added after this run), and three in the restart-loss bookkeeping with no test: ``!last_names_1``
stuck at 1 in ``capture_anchor``, ``lost_queue_pop`` stuck at 0 and ``locked_seen`` stuck at 0. The
first needs a leftover of the older held errored job to be the last flit queued at a lost lock, so
the newer job must have ended without a flit of its own while the older one still sent. A bench
step that queued such leftovers after the newer job's failing flit ended a clean job with an error;
its input breaks the link's order (the older job's flits came after the newer job's), which
releases the older job's number, so the step was not kept. The second shows only for a CRC-failed
flit that leaves the queue in the very cycle of the flush, which the bench cannot time from the
pins. The third changes no output by a reading of the RTL, since no locked cycle after the first
can make the count negative.

On the final partition bench, with the step ``kept_for_third``, the same checks read::

    PASS  bench        21 of 21 items passed, 885 s
    PASS  coverage     3 of 3 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1408 s

29 of 30 mutants are caught; the keep rule's survivor is gone, and the other four stay.

The partition's drc check ran last, alone, after its routing check, and was still running when this
record was written, so it has no result on this layout (it passed on record 018's). The timing audit (clocks, sdc, constrained, exceptions) was not run on this
layout, and ``runs/signoff.csv`` keeps record 016's row, since no whole run with ``--record``
ended.

The top's checks on its final layout, in subsets::

    OPEN  size         1 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 261 s
    PASS  grid         7 of 7 items passed, 772 s
    PASS  crossings    4 of 4 items passed, 1402 s
    PASS  macros       11 of 11 items passed, 1410 s
    PASS  parasitics   3 of 3 items passed, 1635 s
    OPEN  electrical   7 of 13 items passed, 1636 s
        fail slew/func/SS: 5 pins over; worst scan_mode_repeater171453/A 0.4797 ns (at most 0.32), u_port2/stage_data[422] 0.3656 ns (at most 0.3199)
    FAIL  slack        32 of 37 items passed, 1638 s
        fail pending/output_setup/*: nothing fails under the pending row rse_top:slack:output_setup/*: remove the row
        fail setup/func/SS: -0.12316 ns (at least 0), p1_drain_ready to u_buf1.out_ready_q[7]$_DFF_P_/D; 3011 of 33292 endpoints miss, by 126.9 ns in all
        fail hold/shift/SS: -0.06158 ns (at least 0), u_buf1.drain_out_data[48]$_DFFE_PP_/QN to u_buf1.g_out_queue[1].word[0][24]$_DFFE_PP_/SI; 163 of 50987 endpoints miss, by 2.871 ns in all
    PASS  corners      11 of 11 items passed, 1640 s
    PASS  power        23 of 23 items passed, 1377 s

The output budget and the hold in mode func now pass, and their rows left ``signoff/pending``, so
the slack check reads open. The worst setup path is an input (``p1_drain_ready``) whose budget
counts from a clock pin and whose wire holds six hold buffers. The top's function checks, on the
final tests::

    PASS  bench        36 of 36 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  mutants      2 of 2 items passed, 871 s

Coverage is 99.84% of lines and 99.29% of branches; 27 of 30 mutants and 19 of 20 in control logic
are caught. The first run of this check, before the top bench's phases ``lostcrc`` and
``lostsearch``, the third job of ``lostqueue`` and the phase ``heldcrc``, failed at 23 of 30: its
new survivors were the search count's set (``lost_search`` in ``u_port0``), the trust of the last
queued flit (``capture_anchor`` in ``u_port1``), bit 7 of the last queued flit's job number in
``u_port2`` and the reset value of ``lost_issue``. Each of the first three was seen to fail its new
phase on a copy of the RTL with the mutation, and all four are caught by run ``resets`` in the
second run (the fourth was not looked into further). The
second run left one new survivor in control logic, ``names_error_0`` stuck at 1 in
``names_open_error``, which the partition bench's step ``crc_names_other`` and the top's phase
``heldcrc`` now catch on a mutated copy. The same mutation of the other held slot
(``names_error_1``) has no test. The survivors left are those of earlier records.

A run of the top's routing, lvs and drc checks on this layout was stopped by the memory limit after
about 50 minutes (its main process held 23 GB). A run of its drc check alone was stopped by hand
when its main process held 13.7 GB, to keep the partition's runs from the memory limit, and its
clocks check, run beside its power check, was stopped by hand after an hour. So the top's drc, ir,
lvs, routing, gatesim and clocks checks and its timing audit have no result on this layout. The own reports on the final files: the
floorplan and scan check passes on both levels, the scan shift simulation passes every chain of
both levels, the Gray buses pass (209.1 ps a bit and 37.5 ps of spread at SS), the layout figures
pass (65.1% and 61.4%, 98 channels, the widest 11.61 um), and ``core_clk`` reaches 730.6 ps with
130.5 ps of skew at SS. Flat timing of both levels reads -157.37 ps of setup at SS in mode func,
misses hold there by 1.33 ps at SS and 9.54 ps at FF, and in mode shift by 132.50 ps at SS and
66.88 ps at FF.

Not run
-------

The partition's timing audit; the top's drc, ir, lvs, routing, gatesim and clocks checks and its timing
audit; an ECO for the top's setup and shift hold. The protocol model run with a restart at any
time in two-flit jobs timed out undecided.
