Partition full sign-off run
===========================

``signoff run signoff/rse_port.toml`` was run on the routed partition of commit 8757b09 (the
layout of record 007's second run with the shift-mode hold stage, final setup +13.44 ps at SS
and hold +10.08 ps at FF in the flow), with ``-j 3``, from 06:31 on this machine. An earlier run
on the partition without the shift-mode stage found the faults that led to it.

First run, before the shift-mode stage
--------------------------------------

Mode func met setup and hold at every corner, but mode shift missed hold::

    fail hold/shift/SS: -0.11017 ns (at least 0), u_tx.tx_data_1[35]$_SDFF_PP0_/QN to
         u_tx.tx_data_2[16]$_SDFF_PP0_/SI; 194 of 82461 endpoints miss
    fail hold/shift/FF: -0.056017 ns, u_tx.u_buffer.read_live$_SDFFE_PP0P_/QN to
         u_tx.u_buffer.u_read_live_sync.stage1$_DFF_P_/D; 158 of 82461 endpoints miss

The tree builder had copied the root clock muxes, and ``scan_clk`` reached the copies over nets
that the flow buffers as data, up to 250 ps apart, so scan hops between branches of the copies
missed hold. Functional D paths between domains, which mode func does not time for hold, are
timed on one clock in mode shift. The trees are now built without copies of the muxes, and a
stage after the ECO repairs hold under the shift constraints. That run also listed the reserved
descriptor bits as unread inputs and the buffers' crossings as unlisted, both now in the
configuration.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, lvs, grid, equiv
     - pass
   * - slack (both modes, SS, TT, FF)
     - pass, 30 of 30 items
   * - parasitics, corners, crossings, bench, power, coverage, routing, ir, rtl
     - pass
   * - electrical
     - fail: ``u_core_clock_mux.u_mux/A2`` (the core clock mux's ``scan_clk`` input) at 320.4 ps
       against its 320 ps limit at SS, in both modes
   * - gatesim
     - fail, 0 of 24 items: every bench run on the synthesized and the final netlist, from
       every start, reports drain beats of unknown type from its first drain words (``port 0
       drain beat of unknown type 9`` at 354 ns)

The run ended SIGNOFF FAIL after 3 h 17 min, with drc (3 of 3) and mutants passing as well.
Besides electrical and gatesim, five checks failed without a verdict on the design: the audit
session of the timing group (mode func, SS) had not finished after 60 minutes, so clocks, sdc,
constrained and exceptions ended with a time-out, and record found no row for the partition in
``runs/signoff.csv``, which only a run with ``--record`` writes. All seven stand in
``signoff/pending``.

The gate-level failure is not understood yet. The bench passes on the RTL, and both netlists
are proved equal to the RTL with the scan controls held at 0, so the next step is to compare
the first drain word of a gate-level run with the RTL run cycle by cycle. The timing audit needs
a larger ``patience``; the mean-arrival helper of the constraints, which looks up one arrival a
register behind a built tree, is the likely cost.
