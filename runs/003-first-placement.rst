First full-size placement of both levels
========================================

The partition was synthesized and placed at ``LANES`` = 16 as soon as its RTL compiled, then the
top was placed with the partition's placed abstract.

Partition
---------

Synthesis gave 117,880 cells, 40,283 of them registers, and 20,003 um2 of cell area, against the
plan's 70,000 cells. The lanes are about 3,420 cells each (54,700 in all), the transmit side
16,500, the receive queue 16,000 and the staging prefetch queue 13,800. ASAP7's scan flops have
only an inverted output, so most registers also cost an inverter. At ``LANES`` = 8 the stage table
would total 25 cycles against the budget of 20 (the last of eight groups trails by 7 cycles and
the quantized latency is 13), so the partition stays at 16 lanes and its outline was corrected to
the measured area instead: 216.3 x 180.6 um from 151 x 126 um. Scan and repair grew the area by
24%, not the 15% planned.

The first placements found three kinds of path. The lanes' output into the transmit CRC missed by
227 ps on the first RTL and closed once the CRC was built from per-group fragments. The receive
queue's read select missed by 151 ps while the queue spread over the die, and closed when the
queue and deskew were given a region above the receive lanes. A crossing from the receive buffers
through the alignment compare to the deskew pop ended between -7.4 and +0.8 ps against its 500 ps
bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Die (um)
     - Utilization
     - Setup WNS at SS
   * - first placement
     - 117,880
     - 214.5 x 179.3
     - 63.0%
     - -0.38 ps (one endpoint, in a lane)
   * - after the throughput and timing fixes
     - 120,147
     - 216.1 x 180.6
     - 62.9%
     - +7.26 ps

Top
---

The top was sized from the partition row at 1.8:1, giving 909.8 x 505.4 um with a notch of
318.4 x 227.3 um, in place of the planned 712 x 395 um. Its first placement missed by 789.8 ps
(TNS -362,418 ps). The worst paths were the buffers' wide read selects: port 3's staging set
select drove 512 read muxes whose output crossed the SRAM field to the pipeline under the notch,
and the drain select and ``drain_ready`` fanned out to wide enables. With the SRAM read data
registered beside the SRAMs and the selects split into eight copies, the WNS became -258.0 ps
(TNS -51,088 ps), and the worst paths moved to the partitions' scan outputs in mode ``func`` and
the drain SRAM write data. The placer then predicted that the top would not route, with a hot
spot on the SRAM field's south edge where the new registers gather.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization of the L
     - Setup WNS at SS
     - TNS
   * - first placement
     - 49,953
     - 60.7%
     - -789.8 ps
     - -362,418 ps
   * - SRAM-side registers, split selects
     - 69,751
     - about 61%
     - -258.0 ps
     - -51,088 ps

Timing at placement uses estimated parasitics and ideal clocks, with 5% derates and the
specification's uncertainty. No clock tree, routing or hold repair has been run at either level.
