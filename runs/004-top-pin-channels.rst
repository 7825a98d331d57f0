Top placement: SRAM pin channels and scan outputs
=================================================

After the buffers' SRAM read data was registered beside the SRAMs (record 003), the top's
placement missed by 258 to 397 ps from run to run, and the placer predicted that it would not
route. Two causes were read from the reports and the congestion map.

The partitions' scan outputs (``u_port2`` to ``scan_out[16]``, -258 ps) were timed in mode
``func`` against ``core_clk``, over about 200 um of wire from the partitions to the pins. A scan
output carries no function while ``scan_en`` is 0, so its setup check in mode ``func`` moved to
the next edge, with the reason written above the exception. In mode ``shift`` the outputs stay
timed against ``scan_clk``.

The congestion map put the overflow at the field's south edge and the mouths of the partition
channels below it (x about 441 and 668 um), where the SRAM-side registers and their wires gather
in 4 um pin channels. The channels were widened to 8 um, and the field grew from 475.6 to 523.5 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS at SS (ps)
     - Overflowed edges after global routing
     - Tightest edge
   * - 4 um pin channels
     - -396.5 / -68,844
     - 548
     - 208% at (441.2, 182.4)
   * - 8 um pin channels, scan outputs on the next edge
     - -533.1 / -67,738
     - 22
     - 139% at (71.8, 206.3)

Routing improved, but timing did not. The worst path is now port 3's staging read mux: its
registers were placed about 85 um east of their SRAMs, so the path holds the SRAM's 240 ps
clock-to-output and about 15 buffers. Regions that hold each buffer's SRAM-side registers next to
their group failed (the field's soft blockage leaves them no rows, and without it repair did not
converge in ten minutes), and moving the cells to their SRAM pins after global placement helped
in one run and hurt in others. Both were dropped. The top's placed slack stays open and listed.
