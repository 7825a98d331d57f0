Partition through routing
=========================

The partition was taken from placement through the clock trees, global and detailed routing,
the ECO stage and the final stage for the first time, twice on the same netlist (commit 0cbdb0b,
then 794051c). Timing is at SS for setup and FF for hold, with 5% derates; the clock-tree and
global-route figures use estimated parasitics, the ECO and final figures extracted ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (core for 24% growth)
     - Second run (core for 29% growth)
   * - die
     - 216.65 x 180.90 um
     - 220.91 x 184.68 um
   * - clock tree, after repair
     - setup +10.99 ps, hold +10.00 ps
     - setup +16.27 ps, hold +7.94 ps
   * - ``core_clk`` tree
     - 306.2 to 318.4 ps, skew 12.2 ps
     - 319.9 to 336.5 ps, skew 16.6 ps, slew at a register up to 63.7 ps
   * - global route, before and after repair
     - setup -36.75 ps, then +7.87 ps; overflow 0 at the end
     - setup -33.28 ps, then +6.73 ps; overflow 0 at the end (1 track in the last round)
   * - detailed route
     - 0 violations, 0 wiring faults, 1 min 41 s on 8 threads
     - 0 violations, 2 wiring faults (wire loops on two clock leaf nets)
   * - ECO
     - setup +10.93 ps, hold +10.08 ps
     - setup +7.57 ps, hold +9.50 ps, both loops routed again
   * - final
     - setup +10.85 ps, hold +10.08 ps, 0 wiring faults
     - setup +7.43 ps, hold +9.52 ps, 0 wiring faults
   * - utilization (layout figures)
     - 68.0% against 66%, a miss
     - 64.5%

The first run closed timing but missed the partition's utilization target: scan, repair, the
trees and hold repair grew the synthesized cell area (20,399 um2) by 28%, while the core had
been sized for 24%. The core is now sized for 29%, which moves the partition's outline and with
it the top's floorplan.

The second run's router left two clock leaf nets whose wires close a loop on M1. The router
does not count a loop as a violation, but the wiring check faults it. The ECO stage now strips
the wires of every net that the wiring check faults and routes them again (one round was
enough). The routed netlist of the first run was proved equal to the RTL in 77 s.

Not checked in these runs: sign-off's own timing, power, IR drop and DRC, which its full run
measures, and the partition's views at the top.
