Reduction lanes: first synthesis against 709 ps
================================================

The sixteen reduction lanes were synthesized alone at SS with LVT and RVT cells, before the rest
of the partition existed.

The first version did each FP32 addition in two stages (align, then add, normalize and round)
and reached about 860 to 875 ps. The worst path was the second addition's normalize and round.
The whole path to the quantized element needed about 6.7 ns of logic against 5.7 ns in eight
stages, so retiming alone could not close it at the planned latency of 9.

The lanes were rebuilt with three stages per addition, a near path for close subtractions
(wide leading-zero count, no rounding) and a far path (one-place shift and rounding), the
narrow operands taken into account (4-bit element, 8-bit shard and residual significands),
and a block scale that offers three exponent candidates so that requantization fits one
stage. The quantized latency grew from 9 to 11 cycles, which still gives a stage table of 19.

.. list-table::
   :header-rows: 1

   * - Version
     - Latency (quantized, residual)
     - Cells
     - Reached period
   * - first
     - 9, 12
     - 51,945
     - about 870 ps (709 ps missed by 314 ps at a balanced goal)
   * - rebuilt
     - 11, 16
     - 55,490
     - 633 ps (a 640 ps target met with 7 ps to spare)

The figures are the synthesis tool's estimates with no placement. The rebuilt lanes take about
3,470 cells each against an aim of 2,500, which is the main reason the partition is larger than
planned. A directed and random unit test of the lanes against a bit-exact model passed at 16 and
8 lanes, and failed on planted faults in the rounding, the near path and the scale pick. That
unit test was scratch work and is not part of the project; the project's own testbench covers
the lanes through the partition.
