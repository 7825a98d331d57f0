Top through scan, clock tree and routing
========================================

The top was taken from placement through scan stitching, the clock tree, global routing and,
in the last run, detailed routing, the ECO, the shift-mode hold repair and the final stage. Its
partitions are the routed partition's views (record 007, second run). Timing is at SS for setup
and FF for hold, on estimated parasitics up to global route.

Global routing
--------------

The first global route overflowed on 147,441 gcell edges (516,834 tracks). Global placement had
filled the 10 um channels between the partitions with repair buffers and SRAM-side registers,
and the partitions block M1 to M6, so those cells had no way out. With no rows in the channels
the overflow fell to 248 edges, the tightest spot at 162% in the strip between the partition row
and the SRAM field, the only horizontal route over the partitions. Raising the field from 8 to
11.88 um above the partition row brought global routing to no overflow. Taking the rows out of
that strip as well made placed WNS -706 ps, and was reverted.

Clock tree
----------

Global placement pulled the top's clock mux 320 um south toward the partition clock pins, and
register latency reached 1,011 ps. The placement stage moves the mux back to the pin, but the
tree builder still moved it toward the middle of its loads and spent about 270 ps of wire before
it, so the clock tree stage now locks it beside the pin. The SRAMs hang on the register tree: fed
from a leaf's own input they were clocked 40 to 120 ps after the registers beside them, fed one
level higher about 150 ps before them. A trunk built by hand to the partition pins reached them
at about 499 ps, against about 363 ps for the tree builder, and was dropped. Top register latency
moved between 665 and 911 ps from run to run on unchanged scripts. ``core_clk`` insertion stays
over the 650 ps target in every run: 735 to 1,002 ps at SS and 467 to 614 ps at FF in the run
before the mux was locked, 431 to 752 ps at the tree stage after.

Scan paths in mode func
-----------------------

The worst path at global route was a scan hop, ``u_buf0.cfg_rdata_q[9]`` to an SI pin of port
3's drain pipeline, 435 ps late over about 1,000 um of buffers. The kit's scan flops time SI
against the clock whatever ``scan_en`` is. In mode func no SI path is ever captured, so the
func constraints make paths into SI pins false, with the reason and the testbench check of
``scan_en`` and ``scan_mode``; mode shift times them at ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree (setup WNS, TNS)
     - Global route, after repair (setup, hold, overflow)
   * - SI paths timed in func, mux free
     - -196.2 ps, -70.6 ns
     - -434.8 ps, -30.9 ps, 25 edges
   * - SI paths false in func, mux locked
     - -171.1 ps, -26.0 ns
     - -315.1 ps, -12.3 ps, 19 edges
   * - same scripts in the CI run of commit 5626553
     - -159.5 ps, -32.0 ns
     - -285.5 ps, +14.6 ps (before repair -521.9 ps)

In the CI run of commit 5626553 (build of a fresh clone) the top then reached GDS. Detailed
routing stopped after its 20 iterations with 3,467 violations, about half of them shorts on M6,
and 55 wiring faults; the ECO stage's rounds ended at setup -206.6 ps and hold +4.64 ps and
routed the faulted nets again (0 wiring faults). The shift-mode stage left hold in mode shift at
-63.5 ps at FF. The final stage first stopped twice: the top listed only RVT fillers (DPL-0050),
and extraction refused the layout's 480 shorts (RCX-0577). With both mended (commits 847b109 and
3902d22, the run resumed from the final stage), the routed top has setup -208.2 ps (TNS
-43.7 ns) at SS, hold +4.72 ps at FF, 3,787 router violations and no wiring fault, and its GDS,
with the partitions' GDS merged, was written. ``core_clk`` reached the top's registers 401 to
757 ps after its pin at the clock tree stage. No sign-off run has timed the routed top.

What is left
------------

The worst paths after that are the staging words from SRAM group 2 to ``u_port2``'s north pins,
whose staging pins lie up to about 200 um east of the group, the drain data from port 3's
pipeline into ``u_buf3``, and port 3's pipeline registers, which the placer spreads along the top
and bottom edges of their region under the notch. Moving the partition's staging and drain pins
to the west end of its north edge would shorten the first, but it moves the partition's own
prefetch region and was not tried. ``repair_design`` on the global routes stopped with an
internal error of the router and is left out of the global-route stage.

Partition view in mode shift
----------------------------

For one run the partition's timing views held the arcs of both modes (written without the case
analysis on the scan controls and with ``scan_clk`` added). The early sign-off of the top then
failed in mode func as well: the partitions' ``scan_clk`` pins had no clock and ``scan_clk`` no
input delay, while in mode shift the 24 functional clock pins still had none. Sign-off takes one
view a corner for a hardened block, so the views are of mode func again, and the top's mode
shift stays open; the flat timing script times mode shift across both levels instead.

Equivalence of the routed top
-----------------------------

In the same CI run the proof of the routed top's netlist against the RTL ended with no answer
(budget exhausted after 1,043 s, no relation found between the registers). The synthesis stages
that guide the proof were left out, since they name the partition as a module defined nowhere,
and the top's repairs had rebuilt over 5,000 logic cones. The placed top of commit 2004c8c had
been proved in 18 s. The miss stands in ``signoff/pending`` as ``equiv/rse_top``, and the
equivalence target prints it and passes only while it is listed.
