The partition's select inverters, wiring loops, and the top's scan_mode tree and scan hold
=========================================================================================

All runs of this record were made on a new machine (15 processors, 47 GB), from an empty build
folder, so both levels were built again from their sources first.

The partition's select inverters (taken back)
---------------------------------------------

The partition's one electrical miss (record 008) is the core clock mux's select input at 320.4
ps against its 320 ps limit: the clock tree stage moves each root mux among its loads, and the
mux's select inverter stays by the ``scan_mode`` pin, about 140 um away. Commit b902cdc put each
of the six select inverters beside its mux in the clock tree stage (``cts: 6 select inverters
moved beside their muxes``).

The partition then routed with three loops on two clock nets (``clknet_0__02375_``, the root of
``g_rx[3]``'s link tree, and ``clknet_leaf_9__02372_`` on ``tx_clk``), each at a clock pin of an
ICGx8DC clock gate. That pin has shapes on M1 and M2, joined by a via inside the cell; the router
ran an M2 wire onto the pin's M2 shape and dropped a via to its M1 shape as well, so the cell's
own via closed a loop, which the wiring check faults and the router does not count. The ECO
stage's three rounds of rerouting, and trials with ``-first_nets``, ``-bottom_routing_layer M3``
and limits on vias inside pins, closed the same loops again. The ECO stage now writes such a
net's wire again without the one via that closes the loop (``flow/common/wire_loops.tcl``, with
the router hook ``route_wiring_loops``): on that layout, 0 wiring faults and 0 router violations
after it.

The new partition views then swung the top's placement: global placement ended at -854.9 ps
(-374.0 ps on the old views), and global routing stopped with about 2,450 overflowed gcell edges,
at the SRAM field's south-west corner above ``u_port0`` (about 5 tracks short a gcell edge at
x 98 to 107 um, y 200 um) and at its north-east corner by the notch. Record 010 saw the same with
an earlier partition change. The inverter move was taken back (commit 18f3722), so the partition
is again the layout of record 007, its select input stays 0.4 ps over its limit, and the top
reproduces the placement of records 012 and 013 to the last digit (the clock tree stage's
``scan_clk`` lines equal those of record 013). In that layout the ECO stage's first reroute round
cures the one loop left by the router, and the loop-via step finds nothing.

A sign-off run of the partition with ``--record`` was started on the new partition and stopped by
the machine's out-of-memory killer 21 minutes in, while the top's detailed route ran beside it;
it was not run again in full. A run of the timing audit alone (``--only
clocks,sdc,constrained,exceptions``) on the partition of record 007 is given below.

The top's scan_mode
-------------------

The top's first timing run (record 013) found the four partitions' ``scan_mode`` pins 2.2 to
4.8 ns over their 0.32 ns slew limit: placement puts one BUFx4 at the ``scan_mode`` port by hand,
and repair never buffers the net behind it, since ``scan_mode`` is held by case analysis in every
mode. The trial's clock tree stage lifted the case analysis for one ``repair_design`` and read
the constraints again afterwards, so that the net got its buffers, which later repairs keep.

The top's scan hold
-------------------

The mode-func SDC holds every path into a scan input false, since ``scan_en`` is 0 in that mode,
so the flow gave the top's scan hops no hold repair until the shift stage after routing, whose
repair brought 3,038 router violations and was taken back; sign-off then missed hold by 57.5 ps
at SS on port 3's pipeline in mode shift (record 013). Below the clock muxes the top's registers
share one tree in both modes, so a hop between two of them has the same hold slack at
``core_clk`` as at ``scan_clk``. The trial's flow SDC (``build/rse_top/flow.sdc``) kept that
false path for setup only, so that the clock tree stage repaired the scan hops' hold before
routing.

The trial layout
----------------

Both changes were run together on the placement of record 013 (``make top-final`` from the clock
tree stage on; the partition of record 007):

* the ``scan_mode`` repair found 1,432 long wires and 22 slew violations and inserted 3,156
  buffers in 1,268 nets, most of them on other nets, which the stage's own repair after it
  would have taken (it then found 180 long wires);
* setup repair inserted 1,324 buffers; hold repair found 3,730 endpoints, the worst
  ``u_pipe3_cfg_request.g_regs.pipe_q[1][111]/SI`` at -61.3 ps, and inserted 5,422 hold
  buffers, most of them in the strip above the SRAM field;
* global route: 65 overflowed edges after the first pass, 2 at the end; detailed route 4,095
  violations (2,384 of them the SRAM grid's V6 cut spacing, which the patch stage mends) and 50
  wiring faults;
* the ECO stage's six repair rounds were all undone, and its three reroute rounds left four
  loops on four signal nets (``net8023``, ``net8066``, ``net8669``, ``net8995``), each round
  closing loops on other nets;
* the shift stage read hold in mode shift at +5.32 ps (record 013: -56.83 ps), and its repair
  rounds were all undone.

.. list-table::
   :header-rows: 1

   * - Figure (final stage and ``make reports``)
     - Record 013
     - Trial
   * - setup WNS at SS
     - -306.77 ps (TNS -37.9 ns)
     - -249.24 ps (TNS -38.3 ns)
   * - hold at FF, mode func, in the flow
     - +2.53 ps
     - +5.41 ps
   * - hold in mode shift, in the flow
     - -56.83 ps (FF)
     - +5.32 ps
   * - flat hold, mode shift, SS and FF
     - -171.55 and -72.24 ps
     - -174.16 and -73.82 ps (TNS -168.4 and -69.9 ns)
   * - ``core_clk`` insertion and skew across levels, SS
     - 746.1 and 152.9 ps
     - 765.2 and 170.3 ps
   * - the partitions' ``scan_mode`` pins, slew at SS
     - 2.2 to 4.8 ns (sign-off)
     - 4.2 to 11.0 ps (the flow's timer on the final parasitics, not sign-off)
   * - router violations after the patch stage
     - 464 (124 shorts)
     - 4,809 (830 shorts)
   * - wiring faults
     - 0
     - 4 loops

``signoff run --only slack,electrical`` on the trial layout (1,542 s): 32 of 36 slack items pass.
Setup in mode func misses by 259.28 ps at SS (715 endpoints; record 013: 304.35 ps, 669) and by
13.9 ps at TT (2 endpoints); hold misses only at FF, by 2.25 ps at two input endpoints
(``p2_fill_data[99]`` into ``u_buf2.beat_data[99]``) in both modes, and mode shift's hold at SS
and TT, missed by 57.5 and 54.5 ps in record 013, passes. Electrical: 37 pins over their slew
limits at SS (record 013: 77), none of them a ``scan_mode`` pin, worst ``rebuffer40073/A`` at
0.66 ns and ``u_pipe3_stage.g_regs.pipe_q[1][474]/D`` at 0.55 ns against 0.32 ns.

The violations are 2,265 end-of-line keep-out, 914 end-of-line spacing, 830 shorts, 428 cut
spacing, 287 metal spacing, 58 corner spacing and 27 cut shorts, and 4,574 of them lie at the
partitions' north edges (y 150 to 250 um) above ``u_port1`` (x 250 to 300 um) and ``u_port2``
(x 500 to 550 um), the hot spots of record 013. The buffers placed there are repair's: at x 250
to 350 um, y 150 to 200 um, 1,496 ``load_slew``, 692 ``max_length`` and 197 hold
buffers. The run itself did not separate the two changes; the clock tree stage alone did, below.

The clock tree stage alone, in three work trees of commit 62de828 beside the main build, on
the same placement and with four threads (``make build/rse_top/cts.odb TOP_THREADS_cts=4``):
the committed stage, the stage with the setup-only false path, and the stage with a repair pass
on ``scan_mode`` alone, every other net held (``setDoNotTouch``) and the case analysis lifted.
That pass printed no inserted buffer, so it did not buffer the net; the stage differs from the
committed one only by that pass, its parasitics estimate and one more legalization:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Committed
     - Scan hops' hold
     - ``scan_mode`` pass (no buffer)
   * - first repair pass: long wires, buffers
     - 1,431, 3,125
     - 1,431, 3,125
     - 1,431, 3,125
   * - setup repair: buffers inserted
     - 239 (and 501 hold buffers)
     - 1,330 (and 352)
     - 1,328 (and 294)
   * - hold repair: buffers inserted
     - 3,939
     - 5,425
     - 3,648
   * - setup and hold after the stage (estimated parasitics)
     - -159.94 ps, +9.35 ps
     - -187.79 ps, +3.49 ps
     - -187.66 ps, +14.97 ps

The committed stage's own first repair pass inserts the same 3,125 buffers, so the extra pass
of the trial is not their source. Either change alone makes setup repair insert about 1,090
more buffers and end 28 ps worse, the second although it inserted nothing; the scan hops' hold
repair adds about 1,500 hold buffers.

The committed stage and the one with the ``scan_mode`` pass were then routed in their work trees
(``make build/rse_top/route.odb`` with ``TOP_THREADS_grt=4 TOP_THREADS_route=4``, so the
committed one is not the layout of record 013), and compared with the trial's route stage; each
count holds about 2,400 V6 cut spacing faults of the SRAM grid, which the patch stage mends:

.. list-table::
   :header-rows: 1

   * - Detailed route stage
     - Committed
     - ``scan_mode`` pass (no buffer)
     - Trial (both)
   * - router violations
     - 3,062
     - 4,177
     - 4,095
   * - of them at x 250 to 300 um, y 150 to 250 um (above ``u_port1``)
     - 333
     - 1,363
     - 896
   * - of them at x 500 to 550 um, y 150 to 250 um (above ``u_port2``)
     - 124
     - 155
     - 579
   * - wiring faults
     - 0
     - 46
     - 50

So the hot spot above ``u_port1`` grows fourfold with a pass that changed no net: the top's
repair after the clock tree, and with it the crowding at
the partitions' north pins, swings with small changes, as its placement did in record 010, and
the committed flow is the good draw. The channel at the partitions' north edges is the top's
weak point; making it hold against such swings (room or a density limit there, the pins spread)
comes before further changes to the clock tree stage.

So the trial met its aims (the ``scan_mode`` pins and the top's own scan hops) but brought ten
times the router violations and a worse ``core_clk`` tree, and the flat shift-mode misses, which
lie at the output ports and at partition registers fed from the top (record 013), did not move.
Both changes were taken back; the committed flow is that of record 013 for the top.

The loops at the top are routing loops, not loops through a pin: taking out the via at a loop's
point left dead ends and opens. A trial that took out single pieces of a net's wire in turn,
checked each time by the wiring check, mended three of the four nets and not ``net8995`` (a
``scan_en`` branch), so no such step went into the top's flow. The final stage now prints its
wiring faults by kind, and the layout gate passes loops alone where ``signoff/pending`` lists the
level's routing (commit 62de828); in the committed top layout there is none.

Partition timing audit
----------------------

``signoff run signoff/rse_port.toml --only clocks,sdc,constrained,exceptions -j 2`` on the
partition of record 007 (commit 18f3722's build), beside the top's flow and the work trees above:
13,606 s in all; the audit of mode func wrote its rows from 13:12 to 15:11 and that of mode
shift from 15:11 to 16:51, about 2.2 s a row. Every item on the design passes:

* clocks, 25 of 25: the trees in both modes; port skew at SS, TT and FF, at most 10.1 ps on
  ``core_clk`` against 35.45 ps, 4.8 ps on the link clocks against 75.25 ps, and 73.4 ps on
  ``scan_clk`` against 500 ps; clock slew at most 34.2 ps against 60 ps;
* sdc, 28 of 28: every entry holds at three corners in both modes, every period equals its
  target, and no tighter limit binds nothing;
* constrained, 19 of 19 (four inputs, ``rx_rst_n``, ``tx_rst_n`` and the two ``tx_credit``
  bits, are timed by ``set_max_delay`` alone, as their crossings intend);
* exceptions, 3 of 3: each of the 12 exceptions has a reason and matches a path.

Each check failed only on its row in ``signoff/pending`` (``nothing fails under the pending row``),
so the rows ``rse_port:clocks``, ``sdc``, ``constrained`` and ``exceptions`` are gone. The
partition's run record stays open: no full run with ``--record`` has ended, and with the
partition's electrical row open such a run would not give SIGNOFF PASS.

For the top's 'tool:' rows this is the measure again: at about 2 h a mode for 1,612 searched
ports, the top's 5,767 would take about 7 h a mode.

The top's function sign-off
---------------------------

``signoff run signoff/rse_top.toml --only lock,design,bench,coverage,mutants`` on commit fffee1f
(the bench of record 013): lock, design (14 of 14), coverage (3 of 3), bench (36 of 36) and
mutants (2 of 2) pass, SIGNOFF PARTIAL, 15 min 25 s. The six surviving mutants are those that
record 006 reads as out of the bench's reach: the deskew's early flit-register load, the receive
queue's reset, the block-scale reset value, the infinity sign test, a stuck SRAM write enable and
the drain-set release. These readings are not proved.
