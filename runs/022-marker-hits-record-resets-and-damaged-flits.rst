Marker hits, the restart record at two resets, damaged flits, and both levels again
===================================================================================

All runs of this record were made on one machine of the usual kind (15 processors, 47 GB), from an
empty build folder. The RTL and bench are those of commit 3d7568d, the protocol models those of
0c9e0c6 and the partition's outline that of 6a5201f.

Three error cases still left a job waiting for ever or the link short of credits, at the ports of
``rse_port`` and so at every port of ``rse_top``:

* A restart marker hit by one bit error failed its own CRC and was dropped like a stray flit. The
  losses of that restart stayed unknown, so a job whose flits the restart took and that was the last
  on its link waited until a core reset.
* A core reset and a transmit reset of the upstream engine asserted together cleared its record of
  the last transmitting flit, as at power-on, so its marker named no flit, with the same result.
* A data flit hit in its type field and in one more bit was removed at the queue's entry as not a
  data flit, with no credit, although its set bits in more than one lane show that it used one. Each
  such hit cost the upstream engine a credit until the next link restart, and twelve stopped the
  link.

The repairs
-----------

* The receive queue keeps the difference between a flit's bits [111:80] and the CRC of its first
  word, and corrects a marker whose difference is the syndrome of one bit of [111:0]. Every one of
  the 112 single errors has its own syndrome, none of them has a single set bit, and no double error
  gives a single error's syndrome (all 6,216 pairs were checked with the reflected CRC-32 of the
  specification), so a double error is detected and never corrected to another marker. A marker
  with a good code and set bits outside lane 0, a hit in another lane, is a marker too.
* The record of the last transmitting flit is cleared only when the core, transmit and receive
  resets are all asserted together. A reset of one or two domains keeps it.
* A flit with set bits in more than one lane that is not a marker is kept. One whose type is not 1
  and whose CRC fails also with type 1 put back is a damaged flit: its header is not trusted, it is
  never taken, the middle- or last-hop job that meets it at its check ends with an error and
  discards it as its own expected flit, and it returns its credit. Within the losses of a restart a
  job ends without reading it, as with a CRC-failed flit. The protocol models' pipeline drops run
  found a deadlock of 20 rules when the damaged flit was read there (a CRC-failed flit of the next
  job is then discarded as the errored job's next flit, and that job waits for ever); that trace is
  the reason for this rule, and no bench step was written for it.

The queue now hands the issue logic one bit each per entry for a trusted header, a flit whose check
can fail (every kept flit but a type-1 CRC-failed one), a lost flit and a damaged flit, and the
issue logic compares the head's job number with both the active job and the next descriptor before
the late select by ``starting``. An errored job's open flag and next index for a damaged flit come
from the last-flit flags and ``job_count + 1``, which are known early, and not from a compare of
the context's index with the context's length less one. These forms are equal to the first ones
and were written for timing (below).

Tests
-----

Each case has a partition bench step that fails on the RTL before commit 3d7568d and passes on it,
in the four-state simulator and in Verilator, seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Step (run)
     - Before
     - After
   * - ``marker_hit`` (restart): bits 9, 1, 40, 93 and 200 of the marker naming J#1 hit, one per round
     - 31 failures, such as ``J after a marker with bit 9 (job 3) flipped: still waiting 600 cycles
       after the reference edge`` and ``SEQ_ERRORS reads 0, expected 1``
     - J ends with one error drain word in each round
   * - ``core_transmit_marker`` (restart): the port's core and transmit resets together with flits of
       F in flight
     - 2 failures: the marker names no flit
     - the marker names F#11
   * - ``damaged_credits`` (sequence): twelve jobs whose flit 1 has a type bit and an element bit hit
     - 10 failures: 34 credits for the 46 flits sent before the upstream ran out, 4 flits never
       sent, ``CRC_ERRORS`` 0
     - 50 credits for 50 flits, ``SEQ_ERRORS`` 12, ``CRC_ERRORS`` 12, every clean job completes

The partition bench's ``lane0_slip`` step now expects a credit for each data flit of the slipped
slots, which the specification's new rule keeps (46 credits for 46 flits, ``CRC_ERRORS`` 3), and
passes; on the RTL before it fails with ``43 credits returned for 46 flits``. The ``damaged_credits``
step also sends a flit hit only in its type field and an idle slot hit in one lane, whose handling
is unchanged. In ``marker_hit`` the bit-9 round alone cannot tell a corrected marker from one taken
unchecked, since a marker naming job 3 would end J too; the rounds on bits 1 and 40 can. The
``core_transmit_marker`` step reads ``TX_DROPPED`` without judging it, since the core reset clears
the counter. The top bench's twelve runs pass unchanged in the four-state
simulator (workload 20.63 G elements/s at port 3, flit latency 19 and receive latency 2 cycles, as in
record 021).

``make model`` passes (message model 10,302,552 states in 183 s, pipeline model 15,467,758 in 95 s,
its drops run 17,648,041 in 111 s, handshake model 56). ``make model-counterexample`` runs
seventeen variants, four of them new (``ring_marker_hit``, ``ring_record_cleared``,
``pipeline_damaged_dropped``, ``pipeline_marker_hit``), and each reported its expected error.

The partition's layout
----------------------

The first layout of the changed RTL missed setup by 9.31 ps, on the decision paths from the staging
queue's read pointer and the receive queue's head through the issue logic to the queue's ``fill``
count and the errored jobs' bookkeeping. Its partition had also grown by 0.38 x 0.27 um, since the
core was sized from the synthesized area, and that moved every macro of the top's floorplan.
Commit 6a5201f holds the outline at the size that record 020's netlist gave. The layouts that
followed read:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Final setup / hold (ps)
     - Worst endpoints
   * - first form, outline from the area
     - 121,894
     - -9.31 / +10.07
     - ``u_rx_queue.fill``
   * - type compare replaced by the queue's damaged bit, outline held
     - 122,263
     - -4.70 / +10.06
     - ``u_rx_queue.fill``
   * - damaged flit not read within the losses
     - 123,017
     - -17.23 / +10.07
     - ``u_issue.error_next_0``
   * - own-job compare split before the select
     - 122,897
     - -13.46 / +10.07
     - ``u_issue.error_next_0``, ``fill``, ``job_active``
   * - one queue bit each for trusted and checked heads
     - 123,736
     - -21.48 / +10.08
     - ``u_issue.error_open[0]`` through ``context_index < error_job_end``
   * - open flag and next index from the last-flit flags (3d7568d)
     - 122,240
     - +5.44 / +10.08
     - none

An ECO stage with repair allowed to spend more area for speed was tried on the second layout and
left it at -5.25 ps, so it was not kept. Sign-off on the final partition (subsets, as before)::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 1.218e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 88 of the die's 437 windows; --seed draws others

Setup +9.9 ps at SS and hold +8.9 ps at FF in mode func, power 63.77 mW, IR drop 0.88% (6.1 mV),
utilization 65.2%, no router violation.

Sign-off's bench, coverage, mutant and gatesim checks of the partition on this bench were started
(``--only bench,coverage,mutants,gatesim -j 3``) and had not finished after two hours, most of it
in single-threaded compilation of the simulator's builds on the loaded machine, when this state
landed; they are not run. Sign-off's rtl (6 of 6 items, 1,328 s) and equiv (5 of 5) checks pass.
``make scan-sim`` passes at both levels (8 and 34 chains).

The top's layout
----------------

The top's own netlist did not change (68,483 cells against 68,509, from the partition's new timing
views), but its layout follows the partition's views. Two top runs on the earlier partitions were
stopped or discarded: on the first partition (outline from the area) global routing left 10,520
gcell edges over, against none in record 020, the router stopped at 130,064 violations and the final
stage read 119,323 and -225.81 ps; on the second (outline held) global routing left 23,481 over and
the router 460,793. In both, the global placement's timing read -699 and -984 ps against -483 ps in
record 020, and the worst paths at global routing ran from ``u_pipe3_cfg_response`` to
``u_buf3.cfg_rdata_q`` over wires of 90 to 100 fF. The cause of that spread was not found.

On the final partition global routing left 11 edges over, and the final stage reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 020
     - This record
   * - setup at SS (final stage)
     - -140.24 ps, TNS -48.4 ns
     - -198.81 ps, TNS -20.2 ns
   * - hold
     - +11.56 ps
     - +5.58 ps
   * - router violations after the final stage
     - 6,543
     - 3,003
   * - routing loops
     - 4
     - 2

Of the 3,003 violations, 1,651 lie in the strip between the partition row and the SRAM field
(y 185 to 210 um), 1,642 of them at x 500 to 600 um over ``u_port2``'s staging pins, 987 at the
notch's south-west corner (x 590 to 625, y 265 to 300 um) and 343 just north of it (x 600 to 700,
y 300 to 350 um): the places of record 021 (counted from ``final_drc.rpt`` by the centre of each
violation). The router stopped after nine rounds at 4,488, with the count falling too slowly.

Sign-off on the final top (``--only`` with the checks below, ``-j 4``)::

    PASS  lock         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    4 of 4 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst rebuffer65897/A 0.6669 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.20913 ns (at least 0), u_buf2.resp_data[51]$_DFFE_PP_/QN to u_buf2.g_drain_mux[5].read_word[19]$_DFF_P_/D; 2498 of 33292 endpoints miss
            fail setup/func/TT: -0.011046 ns (at least 0); 1 of 33292 endpoints miss
            fail hold/shift/SS: -0.13153 ns (at least 0), u_buf3.slot_wdata[53]$_DFFE_PP_/QN to u_buf3.g_drain_mux[1].read_word[29]$_DFF_P_/SI; 48 of 50987 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  power        23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  macros       11 of 11 items passed

Its ir and clocks checks had not finished after 65 minutes when this state landed, and are not run.
The mutant check's survivors are record 021's five and one new one in control logic, the receive
queue's lost-flit head multiplexer with each term inverted. The partition bench catches it: with
that change in a copy of ``rse_rx_queue.v`` its sequence run fails in ``crc_job_after_loss`` (11
errors) and ``crc_older_held`` (15), and its restart run fails as well. ``make reports`` on both
final levels: ``core_clk`` 770.1 ps of insertion and 167.4 ps of skew across the levels at SS
(37.5 ps in each partition), Gray buses at most 217.8 ps a bit, flat timing -198.81 ps setup at SS
and hold -23.50 ps (SS) and -33.33 ps (FF) in mode func and -148.92 ps (SS) in mode shift,
utilization 65.2% and 61.3%, channels 11.88 um.

What was not run
----------------

The timing audit (clocks, sdc, constrained, exceptions) at both levels; the top's ir check; the
partition's bench, coverage, mutant and gatesim checks on this bench; the top's
routing, lvs and drc checks, whose last runs took 23 GB and 77 minutes at ``-j 10`` (record 021)
and which would fail at the router's violations; ``make model-ring-two-flit-any``; the reference
model's tests under pytest, which this machine does not have.
