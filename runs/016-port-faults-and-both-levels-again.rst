Faults at the ports, the bench's own receiver, and both levels laid out again
=============================================================================

All runs of this record were made on a new machine of the same kind as record 015's (15
processors, 47 GB), from an empty build folder.

Ten faults at the ports of ``rse_port`` and ``rse_top`` were repaired: descriptors, discards
after a sequence error, drain packets, the error counter clear, the link after transmit, core and
receive resets and after a lost lock, the elastic buffers' alignment compare, and the partition's
scan stitch. The testbench's downstream receiver was made the specification's receiver, with no
notice of the port's resets, and the locked limits now plan 70,000 cells a partition and 25,000
at the top. The specification and the protocol chapter state the new rules (Registers; Staging
and drain sets; Link framing; Link restart; Transmit buffer; Sequence check and errors; Elastic
buffer depth; Power, test and flow).

Each repair has a failing test
------------------------------

Every new check was run on the RTL of commit 06b2195 (before the repairs) with the final bench,
one phase at a time (``+test=RUN +phase=NAME``), and on the repaired RTL. Sign-off allows twelve
runs a bench, so each new scenario is a phase of one of the twelve runs, after a core reset.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and phase
     - On 06b2195
     - Repaired
   * - fifth descriptor taken over a pending one
     - partition bench ``descriptors``; top ``config``, phase ``descriptors``
     - fail: 5 descriptor writes taken with no job started; at the top, the beat behind the fifth
       taken 3 cycles after it was offered, and job 4's flit 0 sent before job 0's
     - pass
   * - CRC-failed flit discarded as the errored job's; late flits of an errored job kept
     - ``sequence``, phase ``discards``
     - fail: block scales 0x81 where the CRC-failed flit's 0xFF were due; alone, 3 flits of the
       errored job left in the queue and 4 credits for 7 flits
     - pass
   * - DRAIN packet cut inside a job
     - ``backpressure``, phase ``packets``
     - fail: packets of 48, 36, 1 (end 0) and 47 words for jobs of 48, 36 and 48 words
     - pass
   * - error counters cleared a cycle late
     - partition bench ``counters``; top ``errors``, phase ``counters``
     - partition fail: CRC_ERRORS reads 1 in the cycle after the clear; the top's phase passes,
       since the top sends register accesses at least 12 cycles apart
     - pass
   * - misframed flits and C + 1 flits after a transmit or core reset
     - ``resets`` and its phase ``restart``; ``link``, ``sequence``, ``ring``
     - fail: a misframed slot (zero word, then an alignment word) taken by the downstream
     - pass
   * - one lost lock deadlocks a ring
     - ``ring``, phase ``ringlock``
     - fail: a job lost the flits that port 2 held at its lost lock and did not end with an error
     - pass
   * - a transmit reset hangs a ring
     - ``ring``, phase ``ringreset``
     - fail: misframed slots, then the ring steps not finished within 20 us
     - pass
   * - lane buffer overrun in search
     - ``skew``, phase ``search``, with the lane buffer's assertion
     - the phase passes at the pins; the assertion fails on a deskew that keeps held alignment
       words past the time-out (all four ports)
     - pass
   * - one-bit synchronizer first stages not paired in the partition's chains
     - floorplan and scan check, item ``scan-sync``
     - fail: 8 first stages followed by other flops
     - pass (both placed levels)

The assertion in the lane buffer also found a fault in the first repair: after a failed check
while locked with three words of skew, the leading lane already held about six words and overran
during the nine-cycle search wait. A failed alignment check now drops the four words that failed
(commit 6b362e9).

The crossing entry of the elastic buffers now names its destinations. Sign-off's crossing check
passes before and after (it reads structure only), and its table shows the change: before, every
entry data bit reached the read pointers and the deskew's lock, slot and search registers;
after, the 80 data bits reach only the flit word registers and the stored flag bit the control
registers.

The alignment flag's timing
---------------------------

The flag compare sits between the lane pins and the falling-edge entry flops, so placement, on
ideal clocks, read -70.44 ps on the receive groups (the compare and the entries' enables after
the 600 ps input budget). After the clock tree the receive capture flops see the lane clock's
own insertion (150 to 196 ps from the pin), and the same paths pass by +73 to +104 ps; the
partition's final stage and its sign-off meet setup in every group. A trial in a separate work
tree wrote the flag half a cycle later from the stored word and published the write pointer on
the rising edge with it. It met placement at +39 ps, but it raised the receive latency measured by
the bench from 2 to 4 cycles and took the credit loop to 36.6 ns, 12.2 flits against ``C`` = 12,
so it was not taken.

The partition
-------------

Synthesis gives 120,269 cells (41,269 registers). The flow ran from an empty build folder:
global route ends with 1 overflowed edge, detailed route and the ECO stage with no violation and
no wiring fault, and the final stage reads +19.09 ps of setup and +10.07 ps of hold. A first
sign-off run on this layout found two pins over their slew limit at SS (a repair buffer on a
``scan_mode`` net at 358.4 ps and the core clock mux's ``B2`` at 347.2 ps, against 320 ps),
both driven 164 and 100 um away by the port buffer at the north-edge pin. The ECO stage now buffers
the far loads of such nets halfway (commit 30eacb6)::

    eco: scan_mode_buffered7485 drives 2 loads beyond 60 um: scan_mode_far30721 at (124.9155, 114.21) drives them

``signoff run --only electrical`` then passed 13 of 13 items, and the full run below was made on
that layout.

``signoff run signoff/rse_port.toml --record -j 4`` on that layout, at commit 30eacb6, from
09:49 to 11:41 (6,500 s), beside the top's flow and its sign-off runs (the top's flow processes
were marked as the first for the out-of-memory killer, which did not act)::

    OPEN  size         1 of 2 items passed, 36 s
            fail cells: 1.1985e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    PASS  electrical   13 of 13 items passed, 2823 s
    PASS  slack        30 of 30 items passed, 2835 s
    PASS  gatesim      24 of 24 items passed, 5177 s
    PASS  rtl          6 of 6 items passed, 5480 s
    PASS  drc          3 of 3 items passed, 5559 s
    PASS  mutants      2 of 2 items passed, 6278 s
    PASS  sdc          28 of 28 items passed, 6500 s
    SIGNOFF OPEN rse_port (not signed off): 25 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock, placement, structure, design, equiv, crossings, lvs, grid, bench (21 items, the twelve runs
and the partition bench's two), coverage (99.8% of lines, 99.2% of branches), parasitics, corners,
power, routing, ir (0.99%), exceptions, clocks and constrained passed as well. The 17 figures in
``runs/signoff.csv`` include setup slack +29.3 ps, hold slack +8.9 ps, 62.7 mW and 120,269
synthesized cells. The size check is the only open item: the locked limits now plan 70,000
cells, and the partition is listed in ``signoff/pending``. The mutant check keeps four survivors:
the three of record 015 (the lane buffer's ``write_binary[3]`` and ``read_live``, the prefetch's
``read_ptr[1]``) and a new one, bit 22 of the receive lanes' alignment compare held at 0, which no
run then met with a word one bit away from the alignment word (see the top's function checks
below for the check added since).

The top
-------

The first two builds of the top on the repaired design failed global routing. Placement moved
with each small change of its inputs, as in record 015: one build read -459.5 ps at global
placement and failed after repair with 22 edges over at the SRAM field's south edge; the next,
on the partition's later views, read -1,053.3 ps and failed its first global route with 27,918
edges over, up to 417% near the notch corner (608.8, 286.1) um. Its picture showed the cause:
none of port 3's 1,952 pipeline flops lay in their region under the notch. The scan swap destroys
each flop and creates its scan twin, and the twin joined no placement group, so the placer put
the pipeline at the field's north-east corner and its wires ran along the notch's west edge.
With the twin joining the old flop's group (commit a4da908), global placement read -387.8 ps, the
first global route ended with 1 overflowed edge, and the stage after repair with 1, at -67.82 ps.
The same fix held on the partition's final views (-389.9 ps at global placement, 1 overflowed edge,
-94.90 ps after repair).

Lines from the stages' logs (``route.log``, ``eco.log``, the make output and ``final.log``)::

    [WARNING DRT-9910] 4734 violations are left after 12 rounds; this call does not close the route.
    route: 95 wiring faults
    eco: 1 wiring faults
    patch: 71 M5 straps cut back from the die edge, 284 supply vias and pads removed with them
    final: wiring faults by kind: Loop 1
    [INFO DRT-0199]   Number of violations = 4237.
    worst slack max -76.93
    worst slack min 12.07

The ECO stage read -77.14 ps and +12.03 ps, the shift stage -48.28 ps of hold in mode shift.

Of the 4,237 violations, 4,142 lie at y 175 to 225 um over the west halves of ``u_port1``'s and
``u_port2``'s north pins, the same strip as in record 015.

The top's sign-off timing checks (``--only slack,electrical,corners,parasitics -j 2``)::

    FAIL  slack        32 of 37 items passed
        fail setup/func/SS: -0.088825 ns, u_port1/cfg_rdata[32] to u_buf1.cfg_rdata_q[32]; 1504 of 33292 endpoints miss, by 31.3 ns in all
        fail hold/shift/SS: -0.039564 ns, u_buf0.drain_wdata[253] to u_buf0.drain_wdata[252]/SI; 25 of 50987 endpoints miss
        fail hold/shift/FF: -0.049814 ns, u_buf3.drain_wdata[90] to u_buf3.drain_wdata[80]/SI; 163 of 50987 endpoints miss
        fail pending/output_setup/*: nothing fails under the pending row rse_top:slack:output_setup/*: remove the row
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 33 pins over; worst u_port3/scan_mode 3.372 ns (at most 0.3198)

Setup at TT (+60.8 ps) and FF, hold in mode func at every corner and the output budgets pass, so
the output budget row is gone from ``signoff/pending``. The top's function checks (lock, design,
bench, coverage, mutants, as CI runs them) are below.

::

    PASS  bench        36 of 36 items passed, 482 s
    PASS  coverage     3 of 3 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 1165 s

Lock and design passed too. Six mutants survive: the four of records 006 and 014 that the bench
cannot reach from the ports by its reading of the RTL (the deskew's early flit-register load, the
block-scale reset value, the infinity sign test and a stuck SRAM write enable), and two new ones:
``skew_quiet`` held at 0, which makes a search time-out right after a failed check count, and
``job_first_hop`` inverted in the issue logic's restart error, which would end a first-hop job at a
link restart.

Three checks were added for the new survivors, each seen to fail on a copy of the RTL with its
mutation made by hand and to pass on the real RTL: receive resets during a first-hop and a
middle-hop job (run ``resets``, phase ``restart``), a search time-out right after a failed check
(run ``skew``, phase ``search``), and alignment words one bit from the pattern on each lane
(partition bench, run ``counters``). The function checks were then run again at both levels
(``--only lock,design,bench,coverage,mutants -j 2``): all pass, and the survivors are now only
those of earlier records: at the top the deskew's early flit-register load, the block-scale reset
value, the infinity sign test and the stuck SRAM write enable; in the partition the prefetch's
``read_ptr[1]`` and the lane buffer's ``read_live``.

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - Record 015
     - Record 016
   * - setup at SS, sign-off
     - -409.82 ps (3,952 endpoints)
     - -88.83 ps (1,504 endpoints)
   * - setup at TT, sign-off
     - -72.07 ps
     - +60.8 ps
   * - hold in mode shift at FF, sign-off
     - -68.53 ps
     - -49.81 ps
   * - pins over slew at SS
     - 64
     - 33
   * - router violations, routing loops
     - 5,038, 6
     - 4,237, 1
   * - ``core_clk`` insertion and skew across levels at SS
     - 930.3 ps, 154.1 ps
     - 755.0 ps, 157.4 ps
   * - flat timing, setup in mode func at SS
     - -391.04 ps
     - -131.77 ps
   * - flat timing, hold in mode shift at SS
     - -231.79 ps
     - -142.70 ps

Own checks on both final levels: the floorplan and scan check passes on both placed levels (8
and 34 chains, longest 12,757 and 11,414 at the top's own, ``scan-sync`` included); ``make
scan-sim`` passes on both routed netlists; ``make equiv`` proves both routed netlists equal to the
RTL (39 s and 11 s); the Gray-bus report passes at SS and FF (worst 230.5 ps a bit, 43.0 ps of
spread at SS); the layout figures pass (utilization 64.7% and 61.3%, 98 channels of at most 11.88
um, no SLVT). The clock report fails at SS on ``core_clk`` (755.0 ps, 157.4 ps across levels) and
passes at FF and in mode shift. Flat timing misses setup in mode func at SS by 131.77 ps and hold
by 10.65 ps at SS and 17.30 ps at FF in mode func, and by 142.70 ps at SS and 74.29 ps at FF in
mode shift.

The top's layout and logic checks (``--only size,placement,macros,structure,crossings,equiv,
grid,power,lvs,ir,rtl -j 4``)::

    OPEN  size         1 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  crossings    4 of 4 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  grid         7 of 7 items passed, 469 s
    PASS  power        23 of 23 items passed, 940 s
    PASS  macros       11 of 11 items passed, 974 s
    OPEN  lvs          6 of 7 items passed, 2213 s
            fail shorts: 475 shorts: _020945_ to net47374 to net57854, _028200_ to net49578, ...

    OPEN  ir
            fail drop/VDD: 13.302 % (at most 2), 93.1 mV at rebuffer28514 (608.148, 318.87)
            fail drop/VSS: 11.362 % (at most 2), 79.5 mV at u_buf2.u_stage_set0_sram3.u_macro (423.512, 242.784)
    SIGNOFF PARTIAL rse_top (not signed off): 8 passed; open: size, ir, lvs

The static drop is that of record 013's layout within 0.1%, on the same grid.

Not run
-------

On the top's new layout: sign-off's drc, routing and gatesim checks, and its timing audit
(clocks, sdc, constrained, exceptions), which needs a session of its own with the machine to
itself (the 'tool:' rows). The bench ran one seed.
