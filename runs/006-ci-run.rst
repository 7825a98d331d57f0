CI run of commit 2004c8c
========================

``bash .ci/run`` was run on a fresh clone of commit 2004c8c with an empty home folder, as CI
runs it, with the build inside the clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - reference model tests
     - 127 passed
   * - ``rse_port`` lock, design, bench, mutants
     - SIGNOFF PARTIAL, all four passed (bench 21 of 21 items, mutants 2 of 2 items, 689 s)
   * - ``rse_top`` lock, design, bench, mutants
     - SIGNOFF PARTIAL, all four passed (bench 36 of 36 items, mutants 2 of 2, 864 s)
   * - partition flow through placement
     - 120,532 cells, die 216.65 x 180.90 um, 63.0% utilization, WNS +8.67 ps at SS
   * - top flow through placement
     - 61.1% of the L, widest channel 10.15 um, WNS -421.8 ps and TNS -51,591 ps at SS
   * - floorplan and scan check
     - passes at both levels (the top's own two chains are not stitched yet)
   * - slack gate
     - partition met; top listed as open
   * - equivalence of the placed netlists
     - both proved (the top in 18 s, the partition in about a minute)
   * - early sign-off
     - partition: SIGNOFF PARTIAL with every item passed; top: SIGNOFF PARTIAL with one listed
       item (the partition's 24 functional clock pins have no clock in mode shift)
   * - whole run
     - exit 0 in 61 minutes 42 s

The mutant check left survivors that the bench cannot reach from the ports by its reading of the
RTL: at the top, a flit-register load one cycle early that gives the same flit, a reset that a
two-cycle minimum reset already covers, a block-scale reset value overwritten before use, an
infinity-plus-infinity sign test whose two outcomes both make the block bad, a stuck SRAM write
enable that rewrites only the word just read, and a drain-set release that clears a set already
free. At the partition, a write-pointer wrap bit that no full check reads and a prefetch pointer
bit. These readings are not proved.
