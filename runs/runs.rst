Run table
=========

Each row is one run of the flow or the bench that decided something. Timing is at SS with 5%
derates and the specification's uncertainty. Placement timing uses estimated parasitics and ideal
clocks. From the clock tree on, hold is at FF; clock-tree and global-route timing use estimated
parasitics, ECO and final timing extracted ones. The records beside this file give the cause and
fix of each step.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - lanes, first
     - lanes alone
     - synthesis
     - about -160 (reached 870 ps)
     - not read
     - not run
     - not run
     - not run
     - 51,945
     - 001
   * - lanes, rebuilt
     - lanes alone
     - synthesis
     - +7 at a 640 ps target
     - 0
     - not run
     - not run
     - not run
     - 55,490
     - 001
   * - partition, first
     - ``rse_port``
     - placement
     - -0.38
     - -0.38
     - not run
     - not run
     - not run
     - 117,880
     - 003
   * - partition, fixes
     - ``rse_port``
     - placement
     - +7.26
     - 0
     - not run
     - not run
     - not run
     - 120,147
     - 003
   * - top, first
     - ``rse_top``
     - placement
     - -789.8
     - -362,418
     - not run
     - crowded (137% peak)
     - not run
     - 49,953
     - 003
   * - top, SRAM-side registers
     - ``rse_top``
     - placement
     - -258.0
     - -51,088
     - not run
     - not likely to route
     - not run
     - 69,751
     - 003
   * - top, 8 um pin channels
     - ``rse_top``
     - global route
     - -533.1
     - -67,738
     - not run
     - 22 edges, 139% peak
     - not run
     - 69,751
     - 004
   * - CI run of 2004c8c, partition
     - ``rse_port``
     - placement
     - +8.67
     - 0
     - not run
     - not run
     - not run
     - 120,532
     - 006
   * - CI run of 2004c8c, top
     - ``rse_top``
     - placement
     - -421.8
     - -51,591
     - not run
     - not run
     - not run
     - about 70,000
     - 006
   * - partition, routed
     - ``rse_port``
     - final (GDS)
     - +10.85
     - 0
     - +10.08
     - 0
     - 0
     - 120,532 synthesized; 68.0% utilization
     - 007
   * - partition, sized for growth
     - ``rse_port``
     - final (GDS)
     - +7.43
     - 0
     - +9.52
     - 0
     - 0
     - 120,532 synthesized; 64.5% utilization
     - 007
   * - partition, full sign-off
     - ``rse_port``
     - final (GDS), sign-off
     - met at SS, TT, FF in both modes
     - 0
     - met
     - 0
     - 0
     - 120,532 synthesized; 64.5% utilization
     - 008
   * - top, routed in the CI run of 5626553
     - ``rse_top``
     - final (GDS)
     - -208.2
     - -43,737
     - +4.72 (func), -63.5 (shift)
     - 19 edges at global route
     - 3,787
     - 69,686 synthesized; 61.1% of the L
     - 009
   * - partition, slews repaired 10% under their limits (withdrawn)
     - ``rse_port``
     - final (GDS)
     - +15.88
     - 0
     - +10.06
     - 0
     - 0
     - 120,532 synthesized
     - 010
   * - top on that partition's views
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -463.7 at the clock tree
     - -630,196
     - +0.78
     - failed, 316% over port 0's north edge
     - not run
     - 69,686 synthesized
     - 010
   * - top, port 3's pipeline in two regions (by hand)
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -174.8 at the clock tree
     - -54,543
     - +15.00
     - failed, 16 gcell edges short, 145%
     - not run
     - 69,686 synthesized
     - 010
   * - top, commit 6045635 (grid and buffer names mended, withdrawn)
     - ``rse_top``
     - ECO; shift-mode stage not finished
     - -286.3 (ECO)
     - -70,419
     - -8.21 (func, ECO), -82.8 (shift, before its repair)
     - passed; 138% at its tightest before repair
     - 1,972 after detailed routing
     - 69,686 synthesized
     - 011
   * - partition, sign-off with the mended bench (not ended)
     - ``rse_port``
     - final (GDS), sign-off
     - met at SS, TT, FF in both modes (30 of 30)
     - 0
     - met
     - 0
     - 0
     - 120,532 synthesized; 64.5% utilization
     - 011

   * - top, CI run with the supply patch
     - ``rse_top``
     - final (GDS); flat timing of both levels
     - -208.2 (flow), -208.17 (flat, SS)
     - -43,738 (flow)
     - +4.72 (func, flow); -1,956.5 (shift, flat, SS)
     - passed
     - 1,214 after the patch stage (3,787 before it)
     - 69,686 synthesized; 61.5% of the L
     - 012
   * - partition, sign-off with patience 8 (not ended at the record)
     - ``rse_port``
     - final (GDS), sign-off
     - met at SS, TT, FF in both modes (30 of 30)
     - 0
     - met
     - 0
     - 0
     - 120,532 synthesized; 64.5% utilization
     - 012
   * - top, scan_clk tree from the clock tree stage on (commit 7ac4c48)
     - ``rse_top``
     - final (GDS); flat timing of both levels; sign-off layout, gatesim and timing checks
     - -306.77 (flow and flat, SS)
     - -37,905 (flow)
     - +2.53 (func, flow); -171.55 (shift, flat, SS)
     - 1 edge left at the end
     - 464 after the patch stage
     - 69,686 synthesized; 61.5% of the L
     - 013
   * - top, grid trial with 5.4 um straps (branch, not merged)
     - ``rse_top``
     - global route, failed twice
     - -25.0 (placement, second trial)
     - -729.7 (placement)
     - not read
     - 157 edges (straps tight everywhere), 22 (thinned below the field)
     - not run
     - 69,686 synthesized
     - 013

   * - partition, select inverters beside their muxes (commit b902cdc, taken back)
     - ``rse_port``
     - final and views
     - not read
     - not read
     - not read
     - not read
     - 0, and 0 wiring faults after the loop-via step
     - 120,532 synthesized
     - 014
   * - top on that partition's views
     - ``rse_top``
     - global route, failed
     - -854.9 (global placement), -239.1 (placement)
     - -663,046 (global placement)
     - not read
     - about 2,450 edges
     - not run
     - not read
     - 014
   * - top, scan_mode repair and scan-hop hold repair in the clock tree stage (trial, taken back)
     - ``rse_top``
     - final (GDS); flat timing and clock reports
     - -249.24 (flow, SS)
     - -38,319 (flow)
     - +5.41 (func, flow); +5.32 (shift, flow); -174.16 (shift, flat, SS)
     - 2 edges left at the end
     - 4,809 after the patch stage; 4 loops
     - 69,612 (synthesis log, FLOW-040)
     - 014

   * - top, committed flow with 4 threads from the clock tree on (work tree)
     - ``rse_top``
     - detailed route
     - -159.94 (clock tree stage)
     - not read
     - +9.35 (clock tree stage)
     - not read
     - 3,062 at the route stage (about 2,400 of them V6, mended later)
     - 69,612 (synthesis log, FLOW-040)
     - 014
   * - top, a repair pass on scan_mode alone in the clock tree stage, which inserted no buffer (work tree)
     - ``rse_top``
     - detailed route
     - -187.66 (clock tree stage)
     - not read
     - +14.97 (clock tree stage)
     - not read
     - 4,177 at the route stage; 46 wiring faults
     - 69,612 (synthesis log, FLOW-040)
     - 014

   * - partition, timing audit alone (sign-off clocks, sdc, constrained, exceptions)
     - ``rse_port``
     - sign-off audit of the layout of record 007
     - not read
     - not read
     - not read
     - not read
     - not read
     - 120,532 synthesized
     - 014

   * - partition, select input buffered in the ECO stage (commit 0333de5)
     - ``rse_port``
     - final and views
     - +13.44 (final stage)
     - 0
     - +10.08 (final stage)
     - not read
     - 0, and 0 wiring faults
     - 120,532 synthesized
     - 015
   * - partition, full sign-off run with ``--record`` (commit f63db16)
     - ``rse_port``
     - sign-off: SIGNOFF PASS
     - +20.3 (sign-off)
     - 0
     - +8.2 (sign-off)
     - not read
     - drc and routing pass
     - 120,532 synthesized
     - 015
   * - top on the partition's new views
     - ``rse_top``
     - final (GDS); flat timing and clock reports
     - -390.98 (final stage); -391.04 (flat, SS); -409.82 (sign-off, SS)
     - -265,516 (final stage); -234,300 (sign-off, SS)
     - +14.02 (func, FF, final stage); -34.24 (func, flat, SS); -231.79 (shift, flat, SS); func met and -68.53 (shift, FF) in sign-off
     - 16 edges after the first pass, 2 at the end
     - 5,038 after the patch stage; 6 loops
     - 69,615 (synthesis log, FLOW-040)
     - 015
   * - top, rows trimmed out of the strip between partitions and field (work tree)
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -1,415.4 (global placement)
     - -705,937 (global placement)
     - not read
     - failed: 1,467 nets over 1,177 tracks at the notch
     - not run
     - 69,615
     - 015
   * - top, scan swap keeping placement groups (work tree)
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -907.5 (global placement), -149.7 (placement), -433.09 (clock tree stage)
     - -330,159 (clock tree stage)
     - not read
     - about 1,045 edges; 971 nets over 892 tracks at the notch
     - not run
     - 69,615
     - 015
   * - top on a partition with its north pins at 0.144 um (work trees)
     - ``rse_port``, ``rse_top``
     - partition final; top global route, failed (GRT-0116)
     - partition +12.75 (final stage); top -1,276.2 (global placement), -589.22 (clock tree stage)
     - top -826,655 (clock tree stage)
     - partition +10.08 (final stage)
     - top 115,889 edges after the first pass, 65,357 at the end
     - partition 0 wiring faults; top not run
     - 69,629 at the top (synthesis log, FLOW-040)
     - 015
   * - partition, repaired ports (commit 30eacb6)
     - ``rse_port``
     - final
     - +19.09
     - 0
     - +10.07
     - 1,075 edges after the first pass, 1 at the end
     - 0; 0 wiring faults
     - 120,269
     - 016
   * - receive alignment flag written half a cycle after capture (work tree)
     - ``rse_port``
     - placement
     - +10.44; receive groups +39.05 (-70.44 without it)
     - 0
     - not read
     - not run
     - not run
     - not read
     - 016
   * - top, repaired ports, scan swap dropping placement groups
     - ``rse_top``
     - global route, failed (GRT-0232)
     - -459.5 (global placement), -233.70 (clock tree stage)
     - -178,318 (global placement)
     - +0.75 (clock tree stage)
     - 47 edges after the first pass; 22 at the end, at the SRAM field's south edge
     - not run
     - 68,524
     - 016
   * - top, on the partition's final views, scan swap dropping placement groups
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -1,053.3 (global placement), -594.52 (clock tree stage)
     - -948,805 (global placement)
     - +0.77 (clock tree stage)
     - 27,918 edges, up to 417% near the notch corner
     - not run
     - 68,437
     - 016
   * - top, scan swap keeping placement groups (commit a4da908)
     - ``rse_top``
     - final
     - -76.93 (final stage), -94.90 (global route stage)
     - -10,086
     - +12.07 (mode func); -48.28 in mode shift (shift stage)
     - 1 edge after the first pass, 1 at the end
     - 4,237 after the patch stage; 1 loop
     - 68,437
     - 016
   * - top, strip over the partitions at half its M2, M4 and M6 tracks (not kept)
     - ``rse_top``
     - global route
     - -142.91 (global route stage)
     - -31,108
     - +10.19
     - 7,845 edges at the end, in the strip over ``u_port1`` and ``u_port2``
     - not run
     - 68,437
     - 017
   * - top, ``scan_mode`` repeaters (commit 5593ff9)
     - ``rse_top``
     - detailed route, 5 iterations
     - -124.33 (global route stage)
     - -26,278
     - +10.50
     - 2 edges at the end
     - 12,931 at the end of a route bounded at 5 iterations (13,302 on the baseline), 6,800 of them in the strip
     - 68,437
     - 017

   * - partition, port repairs of commit 555566a
     - ``rse_port``
     - final
     - +14.20 (final stage)
     - 0
     - +10.02
     - none
     - 0
     - 120,761
     - 018
   * - top on that partition, SRAM field 2 um off the notch
     - ``rse_top``
     - global route, failed (GRT-0116)
     - not read
     - not read
     - not read
     - 19 edges at the end, at x 607 um between y 293 and 305 um
     - not run
     - 68,511
     - 018
   * - top on that partition, SRAM field 8 um off the notch (commit f0929e4)
     - ``rse_top``
     - final
     - -81.67 (final stage), -166.70 (global route stage)
     - -19,954
     - -15.06 (mode func); -83.87 in mode shift (shift stage)
     - 1 edge at the end
     - 20 after the patch stage; no loop
     - 68,511
     - 018
   * - partition, final RTL (commit 9757c43)
     - ``rse_port``
     - final
     - +10.13 (final stage)
     - 0
     - +10.07
     - none
     - 0
     - 120,675
     - 018
   * - top on the final partition, field 8 um off the notch
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -41.75 (clock tree stage)
     - not read
     - +15.02 (clock tree stage)
     - 21 edges at the end, at the notch's west edge
     - not run
     - 68,455
     - 018
   * - top on the final partition, field 11 um off the notch (not kept)
     - ``rse_top``
     - global route, failed (GRT-0116)
     - -109.73 (clock tree stage, with a 955 ps tree)
     - not read
     - +0.77 (clock tree stage)
     - 12 edges at the end
     - not run
     - 68,455
     - 018
   * - top on the final partition, edges left to the detailed router (commit 1f51c50)
     - ``rse_top``
     - final
     - -93.30 (final stage), -112.81 (global route stage)
     - -9,186
     - +13.57 (mode func); -37.18 in mode shift (shift stage)
     - 21 edges after the first pass
     - 2,403 after the patch stage; 13 dead ends and 2 loops
     - 68,455
     - 018
   * - top, final stage routing the faulted nets again (commit 44894f6)
     - ``rse_top``
     - final
     - -151.42 (final stage)
     - -9,681
     - +13.57 (mode func); -37.18 in mode shift (shift stage)
     - 21 edges after the first pass
     - 1,819; 3 loops
     - 68,455
     - 018
   * - partition, restart losses counted in the cycle of the decision (commit 76d20ed, not kept)
     - ``rse_port``
     - final
     - -447.13 (ECO stage), from the receive queue's head pointer to the lost-flit count
     - -224,266
     - +1.73
     - none
     - 0
     - 117,960
     - 019
   * - partition, restart losses a cycle behind the decision (commit a45810b)
     - ``rse_port``
     - final
     - +12.99 (final stage)
     - 0
     - +10.03
     - none
     - 0
     - 120,868
     - 019
   * - top on that partition (commit a45810b)
     - ``rse_top``
     - final
     - -89.70 (final stage), -83.34 (global route stage)
     - -43,448
     - +2.84 (mode func); -62.20 in mode shift (shift stage)
     - 21 edges after the first pass
     - 9,652 after the patch stage (the router stopped after 6 rounds at 11,809); 3 loops
     - 68,467
     - 019
   * - partition, M4 and M6 kept free in a 10 um band along the north edge (not kept)
     - ``rse_port``
     - detailed route
     - -17.59 (global route stage)
     - not read
     - not read
     - none
     - 18,140 after 5 rounds, 17,385 of them in the band
     - 120,868
     - 019
   * - partition, M6 alone kept free in that band (not kept)
     - ``rse_port``
     - final
     - +9.71 (final stage)
     - 0
     - +10.00
     - none
     - 0
     - 120,868
     - 019
   * - top on the partition with the M6 band (not kept)
     - ``rse_top``
     - detailed route
     - -611.81 (global route stage), with a clock tree of 977.8 ps and depth 30
     - -521,089
     - -29.27 (global route stage)
     - 200 edges in the last pass, 21 left
     - 67,243 when the router stopped after 8 rounds
     - 68,410
     - 019
   * - partition, stray flits and restart markers (commit d0ef8dc)
     - ``rse_port``
     - final
     - +4.83 (final stage)
     - 0
     - +10.05
     - none
     - 0
     - 121,743
     - 020
   * - top on that partition, clock tree skew limit 60 ps (not kept)
     - ``rse_top``
     - ECO (stopped)
     - -284.89 (global route stage), with a clock tree of 956.5 ps and depth 25; -178.04 at the
       ECO stage's start
     - -287,702
     - +0.77 (global route stage)
     - 19 edges in the last pass
     - 3,713 when the router stopped after 11 rounds
     - 68,509
     - 020
   * - top on that partition, clock tree skew limit 105 ps
     - ``rse_top``
     - final
     - -94.26 (final stage), -272.45 (global route stage), with a clock tree of 730.1 ps and depth
       20
     - -7,028
     - +0.89 (mode func); -42.57 in mode shift (shift stage)
     - 24 edges in the last pass
     - 3,962 after the final stage (the router stopped after 8 rounds at 5,468); 0 loops
     - 68,509
     - 020
   * - partition, overrun assertion after reset (commit e402f6a; netlist as record 020's)
     - ``rse_port``
     - final
     - +4.83 (final stage)
     - 0
     - +10.05
     - 8 edges in the last pass
     - 0
     - 121,743
     - 021
   * - top on that partition (commit e402f6a)
     - ``rse_top``
     - final
     - -140.24 (final stage), -149.12 (global route stage)
     - -48,434
     - +11.56 (mode func); -51.17 in mode shift (shift stage)
     - 13 edges in the last pass
     - 6,543 after the final stage (the router stopped after 7 rounds at 7,562); 4 loops
     - 68,509
     - 021
   * - partition, marker correction, kept record and damaged flits, first form, outline from the
       area
     - ``rse_port``
     - final
     - -9.31 (final stage)
     - -389.6 (ECO stage's start)
     - +10.07
     - none
     - 0
     - 121,894
     - 022
   * - top on that partition (stopped)
     - ``rse_top``
     - final
     - -225.81 (final stage), -390.74 (global route stage)
     - not read
     - +9.20
     - 10,520 after global routing
     - 119,323 after the final stage (130,064 when the router stopped)
     - 68,483
     - 022
   * - partition, outline held, type compare replaced by the queue's damaged bit
     - ``rse_port``
     - final
     - -4.70 (final stage)
     - -9.0
     - +10.06
     - none
     - 0
     - 122,263
     - 022
   * - top on that partition (stopped in the shift stage)
     - ``rse_top``
     - shift
     - -449.58 (ECO stage)
     - not read
     - -16.71 (ECO stage)
     - 23,481 after global routing
     - 460,793 at the ECO stage
     - 68,483
     - 022
   * - partition, RTL of commit 3d7568d (three forms between, listed in the record)
     - ``rse_port``
     - final
     - +5.44 (final stage)
     - 0
     - +10.08
     - none
     - 0
     - 122,240
     - 022
   * - top on that partition
     - ``rse_top``
     - final
     - -198.81 (final stage), -259.76 (global route stage)
     - -20,175
     - +5.58 (mode func); -113.51 in mode shift (shift stage)
     - 11 edges after global routing
     - 3,003 after the final stage (the router stopped after 9 rounds at 4,488); 2 loops
     - 68,483
     - 022
   * - top of record 022 built again from commit 638e3c3 (CI's failure)
     - ``rse_top``
     - final
     - -198.81 (final stage)
     - -20,175
     - +5.58
     - 10 edges after global routing
     - 3,003 after the final stage; Loop 2 and DeadEnd 9 (the layout gate failed)
     - 68,483
     - 023
   * - the same, final stage with dead ends routed again and loops left after the first round
     - ``rse_top``
     - final
     - -198.59 (final stage)
     - -20,312
     - +5.60
     - as above
     - 2,515 after the final stage; Loop 2
     - 68,483
     - 023
   * - top with each port's staging registers held over its partition's staging pins
     - ``rse_top``
     - cts (stopped)
     - -256.62 (clock tree stage), -745.6 (global placement)
     - not read
     - +0.79
     - not run
     - not run
     - 68,483
     - 023
   * - the same with the registers' QN inverters held beside them
     - ``rse_top``
     - grt (stopped)
     - -179.51 (global route stage), -124.38 (clock tree stage)
     - -202,697
     - -78.54
     - 349 edges after global routing
     - not run
     - 68,483
     - 023
   * - top with a copy of the leaf's parent buffer for each SRAM's clock (commit a6c067e)
     - ``rse_top``
     - final
     - -74.90 (final stage), -133.68 (global route stage)
     - -13,915
     - +8.45 (mode func); -77.92 in mode shift (shift stage)
     - 1 edge after global routing
     - 6,594 after the final stage (the router stopped after 8 rounds at 7,684); 4 loops
     - 68,483
     - 023
   * - CI run of commit 098db22, both levels from an empty build folder (86 minutes)
     - ``rse_port``
     - final
     - +5.44
     - 0
     - +10.08
     - none
     - 0
     - 122,240
     - 024
   * - CI run of commit 098db22, as above
     - ``rse_top``
     - final
     - -74.90
     - -13,915
     - +8.45 (mode func)
     - 1 edge after global routing
     - 6,594; 4 loops
     - 68,483
     - 024

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Lowest port (G elements/s)
     - Ratio to 21.25
     - Flit latency (cycles)
     - Record
   * - drain pool of 16
     - 11.31
     - 0.532
     - 19
     - 002
   * - drain pool of 30
     - 20.63
     - 0.971
     - 19
     - 002
   * - repaired ports, drain packets closed only at a job's end or at 256 words
     - 20.63
     - 0.971
     - 19
     - 016
   * - repaired held accesses, discards and last step
     - 20.63
     - 0.971
     - 19
     - 018
   * - lost flits and restart losses, no wait limit
     - 20.63
     - 0.971
     - 19
     - 019
   * - stray flits and restart markers
     - 20.63
     - 0.971
     - 19 (``test=skew``; the bound from ``test=numerics`` is 20)
     - 020
   * - overrun assertion after reset (sign-off bench check)
     - 20.63
     - 0.971
     - 19
     - 021
   * - marker correction, kept record and damaged flits
     - 20.63
     - 0.971
     - 19
     - 022

RTL freeze
----------

The RTL was frozen at commit 38f5973; the runs of records 007 to 015 used it. From there an RTL
change needs a reason from a report, a review or a failing test, named in its commit and in a run
record. The changes of record 016 (commits 552bef9, a450b89, 9498a4e, 8e6adaf, 3dcbd18, 615a70a,
0b7309e, 790940e and 6b362e9) each have a bench phase or check that failed before them and passes
after them, listed in that record. The changes of record 018 (commits 555566a and 23bc575) each have a bench phase or
check that failed before them and passes after them; commits 3f01adb and 9757c43 have a protocol
model's counterexample as their reason, and no bench run fails before them, as that record says. The changes of record 019
(commits 76d20ed and a45810b) each have bench steps and phases that failed before them and pass
after them, listed in that record. The changes of record 020 (commits b9780a9 and 76835ef) have bench steps
and phases that fail before them and pass after them, listed in that record; commits db97a7a and
d0ef8dc have the protocol models' counterexamples ``ring_marker_unkept`` and
``ring_marker_unknown`` as their reason, and commits bf2d576 and 0ca3ab3 a simulator's warning
and a reading of the marker's timing (that record says which). The change of record 021
(commit e402f6a) touches only an assertion and the flags that it reads; its reason is sign-off's
gatesim check on the top, which failed before it from random start states and passes after it.
The change of record 022 (commit 3d7568d) has three partition bench steps that fail before it and
pass after it (``marker_hit``, ``core_transmit_marker``, ``damaged_credits``); its rule that a job
within a restart's losses does not read a damaged flit has the pipeline model's drops run, which
deadlocks otherwise, as its reason. Records 023 and 024 change no RTL; record 023 adds two partition bench steps
for two surviving mutants.
