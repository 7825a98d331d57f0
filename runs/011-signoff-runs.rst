Sign-off runs on commit 6045635
===============================

Both levels were built from commit 6045635 in a fresh clone: the partition's layout there is
the one of records 007 and 008 (the flow repeats it exactly, and no partition input changed),
and the top is the flow of record 010 with the SRAM grid's vias and the SRAM clock buffers'
names mended (both taken out again afterwards, see below).

Partition: full sign-off run
----------------------------

``signoff run signoff/rse_port.toml -j 4 --record``, from 15:55, with the tool sessions' time-out
four times the usual (``patience = 4``). Results as the run printed them, at the time this
record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, crossings, lvs, grid, equiv, parasitics,
       corners, coverage
     - pass
   * - bench
     - pass, 21 of 21 items
   * - slack
     - pass, 30 of 30 items (both modes, SS, TT, FF)
   * - electrical
     - open, 11 of 13 items: ``u_core_clock_mux.u_mux/A2`` at 320.4 ps against 320 ps at SS in
       both modes, as in record 008 and listed
   * - gatesim
     - no verdict printed; the 46 run logs written (30 on the synthesized netlist, 16 on the
       final one) all end in BENCH PASS, where record 008 had none
   * - mutants, rtl, routing, power, ir, drc, clocks, sdc, constrained, exceptions, levels,
       goals, faults, record
     - no verdict printed: at 19:45 the audit sessions of mode func and mode shift at SS had run
       for 2 h 44 min and 2 h 29 min and the run had not ended; it was stopped with the session

Top: flow
---------

``make top-final`` on the clone: global placement -378.1 ps, placement -23.6 ps (TNS -636.7 ps),
the top's registers at 765.5 ps at the clock tree stage (the partitions' at 762.9 to 780.8 ps,
no delay buffer needed), setup -171.3 ps and hold +15.0 ps after the tree's repair, -268.8 ps
and -18.3 ps after global route and its repair (no overflow left), 1,972 router violations after
20 iterations of detailed routing (3,467 in record 009: the 2,368 V6 faults of the SRAM grid are
gone; the 79 M5 shorts at the die edges stay), setup -286.3 ps (TNS -70.4 ns) and hold -8.2 ps
at FF after the ECO, with 15 wiring faults left after its three rounds. In mode shift, hold
started at -82.8 ps; its repair's first round changed nothing and its second was undone for the
router violations it brought (-55.5 ps).

The shift-mode stage wrote nothing after 19:02 and had not finished at 19:45, 95 minutes after it
began (24 minutes in the CI run), so the final stage was not reached. Since the layout gate fails
on any wiring fault, the two mended faults were taken out of the flow again (commit cbf7add): the
top's flow is the one of the CI run of 5626553, whose figures (record 009) stand.

Top: sign-off
-------------

``signoff run signoff/rse_top.toml -j 3 --only lock,design,bench,coverage,mutants`` passed every
check (SIGNOFF PARTIAL): design 14 of 14, bench 36 of 36, coverage 3 of 3, mutants 2 of 2. No
run of the layout checks was made: the layout of this record did not reach its final stage, and
the CI layout's netlist can't be read by sign-off (record 010). The full run stays open.
