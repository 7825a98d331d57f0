CI time, the top's supply patch and sign-off runs on commit 875c6d6
===================================================================

CI time
-------

The CI run of commit 9ded55e ran out of its 10,800 s while the top's early sign-off run was
under way. In that run the partition's early run had taken 1,600 s after the whole flow, and
the top's would have taken about as long again. Commit cfc71f6 starts each level's early run
as soon as the level is placed, and the partition's proof as soon as it is routed, so that they
run beside the later stages; the log now prints the time of each phase, and commit 875c6d6 also
prints the machine's processors and memory.

``bash .ci/run`` on a fresh clone of commit cfc71f6, with an empty home folder, as CI runs it,
while a sign-off run of the partition and other runs of this record shared the machine
(15 processors, 47 GB):

.. list-table::
   :header-rows: 1

   * - Phase
     - Start
     - Result
   * - reference model tests
     - 22:52:20
     - passed
   * - function sign-off, both levels
     - 22:52:34
     - SIGNOFF PARTIAL with every check passed (partition: bench 21 of 21, mutants 2 of 2;
       top: bench 36 of 36, mutants 2 of 2)
   * - partition flow
     - 22:52:34
     - placed at 22:55, routed and final at 23:07
   * - partition early sign-off
     - 22:55:17
     - SIGNOFF PARTIAL, all passed (1,659 s)
   * - top flow
     - 23:07
     - placed at 23:15, clock tree 23:20, global route 23:28, detailed route 00:11, ECO 00:42,
       shift-mode repair 01:07, final 01:08
   * - top early sign-off
     - 23:15:40
     - SIGNOFF PARTIAL with constrained open on its listed item (1,350 s)
   * - equivalence
     - 23:15:40 and 01:09
     - both routed netlists proved (91 s and 28 s)
   * - layout gates
     - 01:08:41
     - partition met and clean; top setup -208.2 ps and 3,787 router violations, both listed
   * - whole run
     -
     - exit 0 after 137 min 18 s (8,238 s)

The top's flow figures equal those of record 009 to the last digit, so the flow repeats.

The top's supply patch
----------------------

Two groups of the top's router violations (record 010) lay in the supply grid, which the router
cannot move: 2,368 V6 cut spacing faults where the SRAM grid's M6-M7 vias stand beside the core
grid's, and the M5 shorts and spacing faults where the top's M5 pins sit on or beside the M5
straps at the north and south die edges. Both were mended before placement in record 010, and
each such change swung the top's placement. A patch stage between the shift-mode repair and the
final stage (commit c68a6b2) now mends them on the routed database, with no signal wire touched:

* every supply M6-M7 via that stands within 100 nm of a larger one of the same net is removed:
  608 on VDD and 576 on VSS, all of them the SRAM grid's 1 x 2 cut vias;
* each M5 strap with a pin on it or within 80 nm of it is cut back to 200 nm from the die edge
  (the pins are 84 nm deep): 70 straps, with the 280 vias and pads of the stacks from the M2
  rails up to them in the part cut away;
* the stage then checks that each supply is in one piece, and stops if not.

That check stopped the stage once: the first version left the M2 to M4 pads of the removed via
stacks behind, and the check found 32 pieces of VDD cut off at the north edge and failed. With
the pads removed too, both supplies are in one piece.

On the routed top (``make top-final`` on the CI clone after its run, commit 875c6d6): the router
counts 1,214 violations where the same layout had 3,787 (its own count of that layout was 3,752
by report entry). None is a V6 supply fault or an M5 fault at the die edges; 36 involve a supply,
all on M4 inside the field, as before the patch. Setup stays at -208.2 ps and hold at +4.72 ps
in the final stage's extraction, the gate reports no wiring fault, and the routed top is proved
equal to its RTL in 27 s. The final DEF and netlist equal those of a run of the same stages by
hand on the layout of record 009.

The final stage also renames the 48 SRAM clock buffers, which bore their nets' names, to
``<name>_buffer`` after routing (commit d26b0a9), so that the top's netlist can be read.

Sign-off runs
-------------

Partition
~~~~~~~~~

``signoff run signoff/rse_port.toml --record -j 3`` on the partition of records 007 and 008 (a
clone at commit cfc71f6, whose partition flow is unchanged since then), from 22:53, with tool
sessions allowed eight times their time-out (``patience = 8``). It printed, before it was
stopped at 02:58:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  placement    4 of 4 items passed, 157 s
    PASS  grid         7 of 7 items passed, 1245 s
    PASS  lvs          7 of 7 items passed, 1316 s
    PASS  crossings    6 of 6 items passed, 1514 s
    PASS  equiv        5 of 5 items passed, 2052 s
    OPEN  electrical   11 of 13 items passed, 4670 s
    PASS  slack        30 of 30 items passed, 4696 s
    PASS  routing      6 of 6 items passed, 8235 s
    PASS  rtl          6 of 6 items passed, 9580 s
    PASS  power        8 of 8 items passed, 10023 s
    PASS  ir           2 of 2 items passed, 11120 s
    FAIL  gatesim      24 of 25 items passed, 12200 s
            fail pending/*: nothing fails under the pending row rse_port:gatesim:*: remove the row
    PASS  drc          3 of 3 items passed, 13091 s
    PASS  mutants      2 of 2 items passed, 13732 s

(design, bench, coverage, parasitics and corners passed too.) gatesim failed only on its pending
row: every gate-level run passed, on the synthesized and the final netlist, from three random
starts and from all ones, so the row is gone. electrical is the listed pin of record 008.

The timing audit gave no verdict. Its session of mode func, which searches from each of the
partition's 1,647 ports on its own, had written 1,612 port rows before the exceptions and 1,124
after them (about 2.7 s a row over the first pass, which ended about 77 minutes after the
session's constraints were read); the session of
mode shift had not started, since gatesim, drc and mutants held the run's three job slots. A
search from one port of the same routed partition took 0 to 3 ms in a session of the flow's own
(same SDC, SPEF and slow corner). With the run's main process at 16 GB, two runs of the top's
sign-off were stopped by the machine's out-of-memory killer, so this run was stopped at 02:58
to let the top's run finish: clocks, sdc, constrained, exceptions, levels, goals, faults and
record have no verdict, and runs/signoff.csv no row.

Top
~~~

On a clone at commit c68a6b2 whose top files are those of the hand-run patch and final stages
(equal to CI's, above), ``signoff run signoff/rse_top.toml`` with ``--only``:

* lock, size, structure, equiv and rtl: ``PASS lock``, ``PASS size 2 of 2``, ``PASS structure 6
  of 6``, ``PASS equiv 6 of 6`` (471 s), and rtl 6 of 7 with the seventh item only the stale
  pending row ``rse_top:rtl:*`` (the netlist is now read), so that row is gone. The run was then
  stopped by the out-of-memory killer at about 01:30, beside the partition's run;
* a second run of the layout and timing checks was stopped the same way at about 02:30, its
  main process at 25 GB, while it read the timing sessions;
* a third run, of the layout checks without timing (``--only
  lock,crossings,placement,macros,grid,routing,power,ir,lvs,goals,levels -j 2``, from 02:31):

  ::

      PASS  placement    4 of 4 items passed, 639 s
      FAIL  crossings    2 of 4 items passed, 2524 s
              fail synchroniser/core_rst_n: p0_rx_rst_n reaches u_port0.rx_rst_n, which is no
              flip-flop, ... and 13 more
              fail other/core_rst_n: ... matches no crossing that an earlier entry has not taken
      PASS  grid         7 of 7 items passed, 2579 s
      PASS  power        23 of 23 items passed, 2975 s
      PASS  macros       11 of 11 items passed, 3220 s
      FAIL  ir           0 of 2 items passed, 4730 s
              fail drop/VDD: 13.436 % (at most 2), 94.1 mV at clkbuf_leaf_348__030533_ (607.23, 340.47)
              error drop/VSS: power.sources: ['M7', 449.04, 25.0] lies on no wire of VSS
      FAIL  lvs          6 of 7 items passed, 6034 s
              fail shorts: 178 shorts: net13616 to net41769 to net61010, ... and 173 more

  The routing check had not ended when this record was written (04:20): it is not judged here.
  The 178 shorts are signal shorts of the kind the router leaves among its 1,214 violations; the
  VDD drop is the first measure of the top's grid, and the VSS feed point that lies on no wire
  shows that the generated feed points need checking against the routed top;
* crossings failed on the configuration, not the design: the link resets and credit bits pass
  straight to the partitions' pins, whose synchronizers the partition's run judges, and the
  shift-mode entry matched nothing, since sign-off does not search a scan shift mode. With those
  inputs listed as scheme other with their reason and the shift entry gone (commit ec6b813), a run
  of ``--only lock,crossings`` passed: ``PASS crossings 4 of 4 items passed, 553 s``.

Not run at the top: drc (the deck takes most of a run at a top), gatesim, and the timing groups
(slack, corners, parasitics, electrical, clocks, sdc, constrained, exceptions): the run that read
the timing sessions needed more memory than the machine had beside the partition's run, and the
timing audit would take about 8.6 hours a mode (a 'tool:' row). The flow's extraction and the own
flat timing and clock reports stand in for the timing figures.

Own reports on both levels
--------------------------

``make reports`` on the CI clone after its run (commit 875c6d6, both levels final):

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - clock trees, func, SS
     - FAIL: ``core_clk`` 744.9 ps to every register and SRAM clock pin (limit 650), 152.2 ps of
       skew across the levels (limit 120); 23.1 ps within each partition; link clocks 157.9 to
       193.9 ps from the partition pin, at most 9.0 ps of skew
   * - clock trees, func, FF; shift, SS and FF
     - PASS (FF: 484.2 ps and 117.3 ps); in mode shift ``scan_clk`` has no limit, and reaches
       the top's registers 550.3 to 780.9 ps and the partitions' 1,141 to 2,963 ps after its pin
       at SS
   * - flat timing, func
     - SS: setup -208.17 ps (TNS -56.1 ns), hold +4.57 ps; FF: setup +96.46 ps, hold +0.45 ps
   * - flat timing, shift
     - SS: setup +229.31 ps, hold -1,956.5 ps (TNS -3,206.5 ns); FF: setup +364.38 ps, hold
       -931.25 ps. The worst paths run from the top's port-3 pipeline registers into
       ``u_port3``, whose registers the scan clock reaches 2.2 ns after the launching ones
   * - Gray buses
     - PASS: six buses a port, at most 218.6 ps a bit and 48.6 ps of spread at SS, 98.3 ps and
       20.3 ps at FF
   * - layout figures
     - PASS: partition 64.5% utilization, top 61.5% of the L, widest channel 11.88 um, no SLVT
       cell, M1 to M6 and M1 to M7

The shift-mode hold miss is new in these figures. Its likely cause, read from the flow and not
yet tested: the flow times the top with the partition's views of mode func, which carry no
``scan_clk`` arcs, so the top's clock tree treats the partitions' ``scan_clk`` pins as plain
loads and does not balance them against the top's registers. The own flat timing is the only
run that times mode shift across the levels.
