The partition's select buffer, its sign-off run and the top on the new views
=============================================================================

All runs of this record were made on the machine of record 014 (15 processors, 47 GB).

The partition's select input
----------------------------

The partition's one electrical miss (record 008) was the core clock mux's select input at 320.4
ps against its 320 ps limit. The clock tree stage puts the mux among its loads, 141.9 um from
its select inverter by the ``scan_mode`` pin, and repair leaves that net alone because
``scan_mode`` is held by case analysis in both modes. Moving the inverter in the clock tree
stage changed the whole layout after it (record 014), so the fix now comes after routing: the
ECO stage puts a BUFx4 beside any select inverter that lies more than 60 um from its mux and
routes the two nets again (commit 0333de5).

::

    eco: u_core_clock_mux.u_select_inv lies 141.858 um from its mux: u_core_clock_mux.select_buf32204 buffers it

The other five inverters lie 8 to 45 um from their muxes and keep their nets. A plain timer
session on the new final netlist and parasitics at SS reads 139.7 ps at the select input and no
pin over a slew, load or fanout limit. The stages up to routing reproduced their earlier
databases exactly (``route.odb`` has the same hash), and the ECO stage found no wiring fault.
The LEF is unchanged, but the timing views differ in small figures (31,163 lines of the SS view,
such as a pin capacitance of 2.4074 against 2.4075 fF), because the router moved neighbouring
wires too.

The partition's sign-off
------------------------

``signoff run signoff/rse_port.toml --record -j 4`` on that layout, at commit f63db16, beside
the top's later stages, its reports and the trials below. A first start was stopped by the
machine's out-of-memory killer after 15 of its checks had passed, while the top's ECO stage and
a study's router session ran beside it; the second ran from 19:53 to 21:59 (7,292 s):

::

    PASS  electrical   13 of 13 items passed, 1659 s
    PASS  slack        30 of 30 items passed, 1669 s
    PASS  ir           2 of 2 items passed, 4628 s
    PASS  routing      6 of 6 items passed, 4704 s
    PASS  gatesim      24 of 24 items passed, 5013 s
    PASS  drc          3 of 3 items passed, 5691 s
    PASS  mutants      2 of 2 items passed, 6376 s
    PASS  exceptions   3 of 3 items passed, 7286 s
    PASS  clocks       25 of 25 items passed, 7289 s
    PASS  constrained  19 of 19 items passed, 7290 s
    PASS  sdc          28 of 28 items passed, 7292 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rse_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock, size, placement, design, structure, crossings, equiv, lvs, parasitics, corners, bench,
grid, coverage, power and rtl passed as well. The figures it recorded in ``runs/signoff.csv``
include setup slack +20.3 ps and hold slack +8.2 ps, 63.9 mW and 120,532 synthesized cells.
Its notes keep four surviving mutants (two in ``rtl/rse_gray_fifo.v``, at the lane buffer's
``write_binary[3]`` and ``read_live``, and one in ``rtl/rse_prefetch.v`` at ``read_ptr[1]``),
which the mutants check passes, and say that 418 of the 122,720 compare points of the rtl check
rest on 20,000 random cycles rather than a proof. The rows ``rse_port:electrical`` and
``rse_port:record`` are gone from ``signoff/pending``, and no ``rse_port`` row is left.

After the run, the partition's and the top's stitch and placement stages were changed to call
the repair through a hook of ``tools/`` (commits 2e8049e and 5b60862). Both levels' stages were
run again and wrote databases with the same hashes as before, for the partition down to its
final netlist, parasitics, GDS and timing views, so the run stands for the current flow.

``make scan-sim`` passes on both routed netlists (8 chains in the partition, 34 at the top,
every bit compared), and ``make equiv`` proves both routed netlists equal to the RTL.

The top on the new views
------------------------

The top reads the partition's timing views from synthesis on, so the whole top was built again
(``make top-final``, 8 threads for the clock tree and routing stages). As in records 010 and
014, the small change in the views moved every stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 013 layout
     - Now
   * - synthesized cells
     - 69,612
     - 69,615
   * - global placement, WNS at SS (ideal clocks)
     - -374.0 ps
     - -450.9 ps
   * - global route, overflowed edges after the first pass and at the end
     - not read, 1
     - 16, 2
   * - ``core_clk`` at the top's registers, clock tree stage estimate at SS
     - not read
     - 929.1 ps
   * - setup WNS and TNS at SS, final stage
     - -306.77 ps, -37.9 ns
     - -390.98 ps, -265.5 ns
   * - router violations after the patch stage
     - 464
     - 5,038
   * - wiring faults
     - 0
     - 6 loops

The 5,038 violations are 2,256 end-of-line keep-out, 1,072 shorts, 950 end-of-line spacing, 409
cut spacing, 249 metal spacing, 79 corner spacing and 23 cut shorts. 4,936 of them lie at x 250
to 350 um and y 175 to 225 um, at the west half of ``u_port1``'s north pins. The six loops are
routing loops on signal nets, which the layout gate passes because ``signoff/pending`` lists the
top's routing.

``make reports`` on this layout (flat timing of both levels, clock trees, Gray buses, layout
figures):

.. list-table::
   :header-rows: 1

   * - Report
     - Record 013 layout
     - Now
   * - flat setup, mode func, SS
     - -306.77 ps
     - -391.04 ps (TNS -388.3 ns)
   * - flat hold, mode func, SS and FF
     - +12.43 ps, +2.14 ps
     - -34.24 ps (TNS -1.0 ns), +0.51 ps
   * - flat hold, mode shift, SS and FF
     - -171.55 ps, -72.24 ps
     - -231.79 ps, -84.57 ps
   * - ``core_clk`` insertion to every register and SRAM pin, SS
     - 746.1 ps
     - 930.3 ps (top 677.1 to 898.7 ps, partitions 767.5 to 930.3 ps)
   * - ``core_clk`` skew across levels, SS
     - 152.9 ps
     - 154.1 ps
   * - ``core_clk`` insertion and skew, FF
     - 455.2 ps, 86.8 ps
     - 567.1 ps, 82.7 ps (within 650 and 120 ps)

The link clock trees (at most 193.9 ps and 9.0 ps), the Gray buses (at most 218.6 ps a bit and
48.6 ps a bus at SS), utilization (61.5% of the L, 64.5% in the partition), channels (at most
11.88 um), layers and the SLVT share (0%) are as in record 013. ``make scan-sim`` and ``make
equiv`` pass on both routed netlists.

Sign-off's timing checks on this top (``--only corners,parasitics,slack,electrical -j 4``,
1,236 s) fail on the listed items and on one that no row held, the output budget:

::

    fail output_setup/func/SS: -0.11136 ns (at least 0), u_buf0.drain_out_data[155]$_DFFE_PP_/QN to p0_drain_data[155]; 30 of 2354 endpoints miss, by 1.67 ns in all
    fail setup/func/SS: -0.40982 ns (at least 0), u_port2/drain_data[86] to u_buf2.drain_data_q[86]$_DFF_P_/D; 3952 of 33548 endpoints miss, by 234.3 ns in all
    fail setup/func/TT: -0.072073 ns (at least 0), u_port2/drain_data[86] to u_buf2.drain_data_q[86]$_DFF_P_/D; 38 of 33548 endpoints miss, by 0.6034 ns in all
    fail hold/shift/SS: -0.053172 ns (at least 0), u_pipe3_drain.g_regs.pipe_q[1][8]$_DFF_P_/QN to u_pipe3_drain.g_regs.pipe_q[1][20]$_DFF_P_/SI; 16 of 51499 endpoints miss, by 0.3676 ns in all
    fail slew/func/SS: 64 pins over; worst u_port3/scan_mode 4.672 ns (at most 0.3197), u_port2/scan_mode 4.445 ns (at most 0.3197)
    SIGNOFF FAIL rse_top (not signed off): 2 passed; failed: slack; open: electrical

Hold in mode func now passes in sign-off (record 013's layout missed by 0.747 ps at one input).
The output budgets count from the mean ``core_clk`` arrival at the top's registers, and this
layout's register tree spreads from 677.1 to 898.7 ps at SS, so 30 drain ports miss; that item
is now listed as ``rse_top:slack:output_setup``. The top's IR drop and lvs were not run on this
layout, so their figures stay those of record 013.

Why the top moves
-----------------

The strip between the partition row and the SRAM field (y 189.0 to 200.9 um, 11.9 um high) holds
about 34,000 cells, 4,146 um2 or about half its area: repair buffers, hold buffers and the
buffers' registers that face the partitions. Every wire from the field to a partition's north
pins crosses it, and a partition brings 996 pins out on 95.5 um of its 220.9 um north edge (x
41.8 to 137.3 um in its LEF), ten pins a micron. Global routing ends with only 2 overflowed
edges there, but the detailed router cannot reach
the pins through the cells, and where that jam falls depends on small changes of placement and
repair. The setup misses follow the same wires: on this layout's global routes the worst paths
are the buffers' output registers to the partitions' staging pins (-414 ps, 1,154 endpoints),
SRAM write data (-412 ps, 511 endpoints) and drain data from the partitions (-402 ps), with
one gate of logic each and the rest wire and buffers around the jam. With placement's estimates
in place of the global routes, the same paths miss by only 120 to 150 ps.

Three trials, in separate work trees, were judged at global route and taken back:

* rows trimmed out of the strip above the field's width, to leave it to wires: global
  placement read -1,415.4 ps (TNS -705.9 ns), and global routing failed (GRT-0116): 1,467 nets
  must cross the edge from (605.3, 287.9) to (935.5, 350.6) um, over 1,177 tracks;
* the scan swap keeping each flop's placement group. ``flow/rse_top/scan.tcl`` destroys each
  flop and makes its scan twin, and the twin joins no group, so none of the 1,952 flops of
  port 3's pipeline is held in the region under the notch that the floorplan gives them, and
  the picture shows them along the field's south-east edge. With the group kept, the clock tree
  stage's estimate put the top's registers at 1,114.9 ps, setup read -433.1 ps after the tree,
  and global routing failed with 971 nets over 892 tracks at the notch's west edge. The empty
  region stays in the flow and is listed below;
* the partition's north pins at a pitch of 0.144 um in place of 0.096 um, so that they cover
  143 um of the edge: the partition routed with no wiring fault and +12.75 ps of setup slack in
  its final stage, but the top on its views read -1,276.2 ps at global placement and -589.22
  ps (TNS -826.7 ns) after the clock tree, and global routing failed with 115,889 overflowed
  edges after the first pass and 65,357 at the end, across the SRAM field's south edge and over
  the partitions.

A study from this layout's global routes found that the buffers' two registers on each crossing
(read mux and output register, input and write-data register) are placed side by side, so the
full cycle between them carries no wire and the whole distance falls on the short hops to the
partition pins and the SRAM pins. Holding the partition-side registers above the pins and the
SRAM-side registers in the SRAM pin channels met placement to -198.7 ps (TNS -0.8 ns), but
global routing then failed at the west end of ``u_port2``'s pins in each of five variants. No
such change went into the flow.

The top's IR drop, a grid study
-------------------------------

A study on this layout's clock tree database estimated the static drop with the router's grid
analysis, fed at the bump points that ``make power-sources`` writes, with 5 mW per SRAM, the top's
cells at TT with an input activity of 0.1 (89.8 mW) and each partition at 60 mW spread over its
M6 pins (an assumption: at 50 to 70 mW the worst points fall where sign-off put them). Scaled to
sign-off's figures on record 013's layout (93.8 mV and 79.5 mV against 58.4 and 48.1 mV
estimated, a ratio of 1.61 and 1.65), today's grid reads 13.0% and 11.4% in the SRAM field.
Making one layer ideal at a time shows that M7's spreading from the bumps and M6 in the field
carry about half of the drop each, the M6 to M7 vias and the SRAM pins about 3 mV each.

A grid registered to the 50 um bump pitch (M6 pairs every 10 um centred on the bump rows, M7
straps of 0.416 um on the bump columns of their own net, M6 to M7 cuts at 0.08 um) estimates
10.8% on VDD and 9.4% on VSS, and global routing on the same placement ends with 13 to 18
overflowed edges against 16 to 21 today, over four net orders. Denser grids reach 4.4% and
5.7% but leave 38 to 300 overflowed edges, since M6 in the field and M7 in the strip above the
partitions are full. Over the partitions the top has M7 alone, so partition pins 40 to 50 um from
a bump column stay at 5 to 7% however dense the top's M7 is. With single bump points as feeds,
no grid within M1 to M7 that also routes came near 2%. These are estimates, not sign-off
figures; the grid was drawn again on the placed database without placing again, and neither
sign-off, detailed routing nor the V6 spacing rule was run on it. No grid change went into the
flow.

The top's timing audit, tried again
-----------------------------------

The top's 'tool:' rows say that sign-off's timing audit cannot finish on the routed top in useful
time, an estimate from the partition's 2.2 s a port. ``signoff run signoff/rse_top.toml --only
sdc -j 2`` on this layout measured it directly: the mode-func audit session started at 22:40 and
had searched 5,724 ports before the exceptions by 23:28, about 0.5 s a port, with the rate
rising from 50 to 190 ports a minute through the port list. The run was stopped there for the
session's end, as the search after the exceptions began, so it gave no verdict. In the
partition's run above, the search after the exceptions took about seven times the first (about
80 and 12 minutes in mode func), which puts the top at about 6 h a mode. The rows stay until a
full run of the top, in a session of its own with the machine to itself, ends.

Open after this record
----------------------

* The top's layout is worse than record 013's draw in setup, router violations and
  ``core_clk``, and its figures in the README and ``signoff/pending`` are now this layout's,
  except IR drop and lvs, which were not run on it.
* The partitions' north pins are packed at 0.096 um on 95.5 um of the 220.9 um edge. Spreading
  them alone made the top's placement far worse; a spread that the top's floorplan, register
  regions and global routing are built for together is still to be found, and it is a partition
  change with new views and a new sign-off run.
* Port 3's pipeline region holds none of its flops after the scan swap (above).
* The top's placement and stitch stages and the partition's stitch stage call the repair with
  an option of the router's own (``-case_ports``), which belongs in ``tools/``.
