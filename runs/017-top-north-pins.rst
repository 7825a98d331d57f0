The top's strip over the partitions' north pins, and its scan_mode net
========================================================================

All runs of this record start from the clock tree database of record 016 (``cts.odb``, built on 8
threads) and ran on 4 threads in a build folder of their own. The global route stage, run again
unchanged on 4 threads, gives record 016's figures (1 overflowed edge, -94.90 ps after repair), and
its detailed route gives record 016's violation counts round by round, so these runs are the
baseline below.

Where the router fails
----------------------

Of the 4,237 violations of record 016's final stage, 4,168 lie at y 175 to 225 um and 3,878 at y
189.0 to 202 um. The top of the partition row is at y 189.0 and the SRAM field starts at y 200.88,
so most lie in the 11.88 um strip between them. They sit at x 270 to 320 and 450 to 560, over the
staging pins of ``u_port1`` (x 273 to 341) and ``u_port2`` (x 504 to 572). Of the 4,168, the layers
are M4 1,538, M2 987, M6 804, M5 237 and M3 232, and the rest are on vias and M7. The kinds are
end-of-line keep-out 1,909, shorts 860, end-of-line spacing 809, cut spacing 332 and metal spacing
199. Over the staging pins of ``u_port1`` and ``u_port2``, about half of the violations (792 of
1,588 and 787 of 1,838) involve a net of a partition pin, most of them ``stage_data`` and
``cfg_wdata``. The others involve repair and hold buffers and the buffers' registers. None lies
below y 189.0 or names a partition, so the router reaches the M5 pins themselves, and ``u_port0``
has the same pins and routes clean.

The three partitions differ in what the top placed in the strip above them:

.. list-table::
   :header-rows: 1

   * - Window over the staging pins (68 um by 11.88 um)
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
   * - its buffer's ``stage_data`` registers, x (um)
     - 63 to 88
     - 165 to 251
     - 349 to 435
   * - cells in the window, share of its area
     - 3,420, 54%
     - 3,949, 63%
     - 2,958, 53%
   * - of them its own staging registers and read mux
     - 402
     - 0
     - 1
   * - of them repair buffers (``rebuffer``, ``load_slew``, ``max_length``)
     - 514
     - 2,037
     - 1,697
   * - guide boxes of one gcell (layer changes and pin stubs)
     - 50,305
     - 79,930
     - 79,362
   * - router violations
     - 0
     - 1,588
     - 1,838

At ports 1 and 2 the buffer's 512 staging registers sit 22 to 175 um west of the pins, under their
own SRAM group, and the strip above the pins holds the drain registers (``drain_data_q``,
``drain_wdata``), port 3's staging mux, and the repair buffers of the long wires that pass. Each
staging wire therefore runs east in the strip and ends on a via onto its own M5 pin. The guides
count the same track use across the strip as at port 0 (at x 290: M2 170, M4 192, M6 145 of about
304, 247 and 185 tracks; at x 100: 192, 194, 153), but they turn and change layer 1.6 times as
often. Net ``net31946`` (a repair buffer to ``u_port1/stage_data[462]``) changes layer seven times
on 28 um of strip. Global routing keeps every track (``Global adjustment: 0%``), while the kit's
end-of-line keep-out on M4 and M6 extends up to 0.048 um from a line end, a full M4 pitch. These
line ends, packed among the cells, are what the router cannot place, and the guides do not show
them. The stitch stage's routability report (``reports/place_congestion.rpt``) already lists both
places, at (282.9, 196.1) and (506.6, 191.5) um, among its most crowded areas.

What was tried at the top
-------------------------

The global route's overflow falls from 1,561 to 9 edges in its 21st round. Routed again with the
upper layers held to their own tracks, it ended exactly as before, so no extra track is behind that
drop.

With half the tracks of M2, M4 and M6 cut from the strip (x 0 to 606.4 um), global routing ended
with 7,845 gcell edges over, 5,474 of them horizontal edges at the two places (14 tracks on average
against 18 wires). It moved some wires onto M6 over the field, but most of the strip's wires start
or end at cells in the strip. The cut makes the guides show the problem and does not mend it, so it
was not kept, and no detailed route was run on it.

A change that the partition would need
--------------------------------------

The strip cannot grow, since it is a channel of the 12 um limit, and it is the only way for the
top's horizontal wires over the partition row. A partition that keeps its own routing off M4 and M6
in a band along its north edge, with its abstract's obstruction on those layers cut back to match,
would give the top that room. A study on the same placement (the design read from ``cts.def`` with
a changed copy of the abstract, and half the tracks of the band and the strip counted) gave:

.. list-table::
   :header-rows: 1

   * - Band free of M4 and M6 in the abstract
     - gcell edges over
     - tracks over
   * - none
     - 15,286
     - 29,030
   * - 5 um
     - 4,554
     - 5,468
   * - 10 um
     - 753
     - 776

A band of about 10 um (5% of the partition's height, under its staging prefetch queue) is the
proposal. It needs the partition's floorplan, its routing and new views, so it was not made here.

The top's scan_mode net
-----------------------

The placement stage gives ``scan_mode`` a BUFx4 at its port by hand, which takes every load off the
port net. The net is held by case analysis in the flow's constraints, and the repair hook for such
ports (``tools/pnr_repair.tcl``) buffers only the nets of ports, so no stage buffered the net
behind that buffer. It drove the clock mux and the four partition pins over about 1,000 um, and the
global route stage read::

    u_port3/scan_mode                     319.76 3610.42 -3290.66 (VIOLATED)
    u_port2/scan_mode                     319.76 3147.72 -2827.96 (VIOLATED)

The global route stage now places 15 repeaters at most 100 um apart before it routes: one beside
each partition pin, chains along the strip, and a trunk past the SRAM field to the port buffer.
Only the repeaters are legalized (3.8 um of movement in all), and they are kept from later repairs
(commit 5593ff9). Its slew report on the global routes lists no ``scan_mode`` pin, and a study on
the same construction read at most 179 ps at a repeater input.

.. list-table:: Runs on record 016's clock tree database
   :header-rows: 1

   * - Figure
     - Baseline
     - scan_mode repeaters
   * - ``u_port3/scan_mode`` slew
     - 3,610 ps
     - under 320 ps (not listed)
   * - pins over their slew limit
     - 31
     - 25
   * - gcell edges over at the end
     - 1
     - 2
   * - setup after repair, WNS and TNS
     - -94.90 ps, -26.90 ns
     - -124.33 ps, -26.28 ns
   * - hold after repair (FF)
     - +11.24 ps
     - +10.50 ps
   * - detailed route, violations after its 5th and 6th rounds
     - 21,281, 8,198
     - 19,271, 7,692
   * - left at the end (``-droute_end_iter 5``), in the strip over the two ports
     - 13,302, 7,225
     - 12,931, 6,800
   * - wiring faults at the end of that route
     - 47
     - 26

Setup moved as the top's results do after any small change (records 014 and 015), on one path,
while the total improved. In the bounded detailed route each round ends with fewer violations than
the baseline's, and the strip over ``u_port1`` and ``u_port2`` still holds most of them.

The shift hold
--------------

The hold misses in mode shift were not worked on. The shift stage's log of record 016 shows why
they stay: each of its six repair rounds found 1,149 to 1,196 endpoints and inserted 364 to 1,345
hold buffers, and each was undone because the router then left 6,748 to 6,792 violations. The
failing hops (``u_buf3.drain_wdata``, ``u_buf0.drain_wdata``) lie in the strip and in the region by
the notch, where global routing's tightest area is.

Not run
-------

The full detailed route, the ECO, shift, patch and final stages, and sign-off, on the layout with
the repeaters. The partition's band was studied at global route only, on a changed copy of the
abstract.
