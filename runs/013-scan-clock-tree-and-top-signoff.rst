The top's scan clock tree, the top bench's start state and a grid trial
=======================================================================

The top's scan clock
--------------------

Flat timing of both levels in mode shift (record 012) missed hold by up to 1,956.5 ps at SS:
``scan_clk`` reached the top's registers 0.55 to 0.78 ns after its pin and the partitions'
registers 1.1 to 3.0 ns after it. The routed top showed why. The net from the ``scan_clk`` pin
to the four partitions' ``scan_clk`` pins and the top's clock mux ran through chains of 19 to 43
small buffers (``rebuffer*``, ``max_length*``, ``load_slew*``, mostly BUFx2), which timing-driven
placement had left on it. The partitions' timing views are of mode func, where their
``scan_clk`` pins reach no register, so the flow took the net for data, and the clock tree
stage built no tree on it.

The clock tree stage now takes those buffers off (49 on the CI layout) and runs ``scan_clk``
through a copy of ``core_clk``'s branches to the four partition pins and to the mux's scan
input, each copied buffer of the same cell placed beside its original (commit 7ac4c48). A clock
on ``scan_clk`` for the measurement only then compares each partition's ``scan_clk`` pin, counted
from the mux's scan input, with its ``core_clk`` pin, counted from the mux's ``core_clk`` input,
and delay buffers even out any lag over 15 ps. The copy and its nets are held from repair. On the
CI layout's placement (``make top-final`` on commit 7ac4c48, from the clock tree stage on):

::

    cts: 49 buffers taken off scan_clk
    cts: scan_clk tree of 20 buffers copied from core_clk
    cts: u_port0 scan_clk pin 304.8 ps, core_clk pin 314.6 ps after the mux input, at the slow corner
    cts: u_port1 scan_clk pin 308.8 ps, core_clk pin 309.9 ps after the mux input, at the slow corner
    cts: u_port2 scan_clk pin 317.4 ps, core_clk pin 327.7 ps after the mux input, at the slow corner
    cts: u_port3 scan_clk pin 350.8 ps, core_clk pin 349.6 ps after the mux input, at the slow corner
    cts: 0 scan_clk delay buffers

A first version added a delay buffer wherever a lag passed 5 ps either way and swung between the
partitions for 60 rounds, since one buffer moves a lag by about 15 ps. The tolerance is now 15 ps,
and the mux side is delayed first, then each partition in turn.

``make reports`` on the routed result (both levels final, partition unchanged):

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 012
     - Now
   * - ``scan_clk`` at the partitions' registers, SS
     - 1,141 to 2,963 ps
     - 753.6 to 1,023.1 ps
   * - ``scan_clk`` at the top's registers, SS
     - 550.3 to 780.9 ps
     - 513.0 to 716.3 ps
   * - flat hold, mode shift, SS
     - -1,956.5 ps
     - -171.55 ps (TNS -183.8 ns)
   * - flat hold, mode shift, FF
     - -931.3 ps
     - -72.24 ps (TNS -80.8 ns)
   * - flat setup, mode shift, SS and FF
     - met
     - +229.31 and +364.38 ps

Of the 1,763 endpoints that still miss hold at SS (a search of the flat shift timing session),
1,032 are the top's output ports, 684 D pins of partition registers fed by top registers (worst
-30.4 ps, ``u_port1/u_prefetch.in_data[442]``) and 47 top registers. The output ports miss because
the shift constraints count their budgets from the register at the mean ``scan_clk`` arrival,
which, with 164,852 of the 187,984 sinks in the partitions, is a partition register
(``u_port2/u_cfg.bus_wdata[25]``, 881.5 ps), while the top's registers that drive the ports are
clocked at about 556 ps. Both groups come down to one cause inside the partition: in mode shift
its registers are clocked about 160 to 270 ps later than in mode func, counted from the pins, and
its domains spread over 116 ps (23.1 ps on ``core_clk``), since ``scan_clk`` runs from its pin to
the six root muxes without a tree of its own. That needs a change of the partition, and with it
new views and a new top; it is listed under rse_top:slack:hold and was not made here.

The flow's own shift-mode figure, which sees the partitions through their func-mode views, is
-56.83 ps at FF. Its hold repair was taken back, since the round brought 3,038 router
violations.

The routed top
--------------

Everything before the clock tree stage is the CI layout's, so the placement is that of record
012, and the later stages changed with the scan tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 012
     - Now
   * - setup WNS at SS (final stage)
     - -208.2 ps
     - -306.77 ps (TNS -37.9 ns)
   * - hold at FF, mode func (final stage)
     - +4.72 ps
     - +2.53 ps
   * - router violations after the patch stage
     - 1,214
     - 464 (3 beside a supply)
   * - global route, overflowed edges at the end
     - 0
     - 1

The 464 violations are 173 end-of-line keep-out, 124 shorts, 63 end-of-line spacing, 45 cut
spacing, 45 metal spacing, 10 corner spacing and 4 cut shorts. 251 lie in the strip between
``u_port1`` and the SRAM field (x 250 to 300 um, y 150 to 250 um), 75 at the field's north-east
corner beside the notch, and 65 above ``u_port2``. Setup moved the other way.
The worst path now runs from ``u_buf1.drain_wdata[0]`` to the write data pin of
``u_buf1.u_drain_set1_sram0``: 17 buffers left by placement and repair stretch it to 854.6 ps from the clock pin, and the
SRAM is clocked 150.7 ps before the register (529.3 against 680.0 ps), so the register sits far
from its SRAM and the SRAM's clock buffer is early. The first path of each flat report is kept
in ``runs/013-worst-paths.txt``.

Flat timing in mode func: setup -306.77 ps at SS and +102.06 ps at FF, hold +12.43 ps at SS and
+2.14 ps at FF. ``core_clk``: 746.1 ps to every register and SRAM clock pin at SS (limit 650),
152.9 ps of skew across the levels (limit 120), 23.1 ps within each partition; 455.2 ps and
86.8 ps at FF. The link trees, the Gray buses and the layout figures are unchanged from record
012.

A trial outside the flow took the routed top after its patch stage, destroyed the wires of the
363 signal nets that its 464 violations name, and routed them again (incremental global route,
then detailed route with another seed, twice). The router's check then counted 3,178 violations
after the first round and 21,631 after the second, so the trial was dropped and no such stage
was added.

The top bench from random starts
--------------------------------

A sign-off run of ``--only gatesim`` on the top of record 012 failed 10 of 24 items: every test
but xcheck and link, on the synthesized netlist, from the second random start only, mostly with
"port 1 read response for the wrong address". The RTL fails the same way: built as sign-off
builds it (Verilator with ``--x-initial unique``) and run from seeds 1 to 40, ``test=config``
failed from 11 of them, at port 3 in the cases probed. A monitor on ``u_buf3`` showed the cause,
in the bench: in the first two core cycles, before the reset acts, the buffer's drain output
holds two read responses from its random start, and the bench's drain monitor queued them,
although its port was still quiet. Every later read then returned the previous read's data. The
design sends nothing once its reset has acted.

The drain monitor now takes no beat while its port is quiet (commit af72425). On the RTL, from
seeds 1, 2, 3, 7, 9 and 14 and from all ones, every test: 30 of 84 runs failed with the old
bench (seeds 7, 9 and 14, every test but xcheck and link) and none with the new one; all 40
seeds of ``test=config`` pass. On the routed top of this record, ``signoff run --only gatesim``
passes 24 of 24 items (574 s): every test on the synthesized and the final netlist, from three
random starts and from all ones.

Sign-off of the routed top
--------------------------

Three runs of ``signoff run signoff/rse_top.toml`` with ``--only`` on the routed top of this
record, each with its own ``--out``. The first two ran side by side with ``-j 3``, the third
alone with ``-j 4``, since a run's main process reaches 24 GB at the top.

``--only gatesim`` (from 08:21): ``PASS gatesim 24 of 24 items passed, 574 s``.

``--only placement,macros,grid,power,ir,routing,lvs`` (from 08:21):

::

    PASS  grid         7 of 7 items passed, 686 s
    PASS  placement    4 of 4 items passed, 1437 s
    PASS  macros       11 of 11 items passed, 1477 s
    PASS  power        23 of 23 items passed, 1706 s
    OPEN  lvs          6 of 7 items passed, 5011 s
            fail shorts: 96 shorts: net15028 to net90601, _015566_ to net37749 to net71344, ...
    OPEN  ir           0 of 2 items passed, 7108 s
            fail drop/VDD: 13.393 % (at most 2), 93.8 mV at clkbuf_leaf_348__030533_ (607.176, 344.79)
            fail drop/VSS: 11.359 % (at most 2), 79.5 mV at u_buf2.u_stage_set0_sram3.u_macro (423.188, 242.784)

The routing check had written 29 of its tile reports when the run was stopped at 10:25, after
about two hours, to give the timing run the memory; it gave no verdict. With the regenerated
feed points VSS is judged for the first time.

``--only corners,parasitics,slack,electrical -j 4`` (from 10:25), the top's first sign-off
timing run:

::

    PASS  parasitics   3 of 3 items passed, 2749 s
    FAIL  electrical   7 of 13 items passed, 2750 s
            fail slew/func/SS: 77 pins over; worst u_port3/scan_mode 4.772 ns (at most 0.3197)
            fail slew/func/TT: 52 pins over; fail slew/func/FF: 44 pins over
            (mode shift the same)
    OPEN  slack        30 of 36 items passed, 2760 s
            fail setup/func/SS: -0.30435 ns, u_buf1.drain_wdata[0] to u_buf1.u_drain_set1_sram0
                 wd_in[0]; 669 of 33548 endpoints miss
            fail setup/func/TT: -0.023975 ns, the same path; 1 endpoint
            fail hold/func/FF: -0.000747 ns, p2_fill_data[89] to u_buf2.beat_data[89]; 1 endpoint
            fail hold/shift/SS: -0.057505 ns, u_pipe3_cfg_request.g_regs.pipe_q[1][26] to
                 pipe_q[1][111]/SI; 57 of 51499 endpoints miss (TT -0.054461, 114; FF -0.053025, 214)
    PASS  corners      11 of 11 items passed, 2761 s

Setup agrees with the flow and with flat timing within 2.5 ps. Hold in mode func misses by
0.7 ps at one input, where the flow read +2.53 ps. In mode shift sign-off times the partitions
through their func-mode views and so sees only the top's own scan paths, the last stages of port
3's pipeline; flat timing, which sees the partitions' registers, reads -171.55 ps.

electrical fails on a fault of the top's layout that no earlier run had judged: one BUFx4 beside
the ``scan_mode`` pin drives the top's clock mux and all four partitions' ``scan_mode`` pins
across the die, which see 2.2 to 4.8 ns of slew against 0.32 ns. ``scan_mode`` is held by case
analysis in both modes, so repair leaves the net alone. The other pins over their limits are
``scan_en``'s SE pins in ``u_buf1`` and ``u_buf3`` (up to 0.47 ns), the clock mux's select
(0.45 ns) and repair buffers on long nets (up to 0.50 ns). It is listed as
rse_top:electrical:slew; a tree for ``scan_mode`` and ``scan_en`` built like the one for
``scan_clk`` is the fix, and was not made here.

A grid trial for the top's IR drop
----------------------------------

The top's first ir run read 13.4% on VDD (record 012). The drop lies in the SRAM field: 50 to
94 mV over x 50 to 650 um and y 150 to 400 um, and 5 to 25 mV elsewhere. The field draws about
3.6 W/mm2 (5 mW an SRAM of 1,404 um2), and its only spreading layers are the M7 straps (0.544 um
every 21.6 um a net) and the M6 straps (0.288 um every 10.8 um), at about 0.4 ohm a square.

A trial on a branch of its own tightened the M6 and M7 straps to 5.4 um and kept every fourth
M7 strap (21.6 um) and every second M6 strap below the field's south edge, where M7 is the only
layer that crosses a partition and M6 carries the strip's wires. It also fed each bump over a
16 um pad at points every 2 um along the straps beneath it. Neither version reached detailed
routing:

* with the straps tightened everywhere, global routing ended with 157 overflowed edges, in the
  column from the south edge to the field over ``u_port1`` (x 261 to 286 um), where 2,010 nets
  cross 2,426 tracks;
* with the straps thinned below the field, it ended with 22, at the field's south edge (y 200.1
  to 200.6 um), on M3.

An estimate with OpenROAD's own grid analysis on the clock tree stage's databases, with the
instance powers of sign-off's ir run of record 012, read 15.4% for the grid of record 012 with
its bump points (sign-off read 13.4% on the final layout), 23.8% for the same grid fed over pads
(only 116 of 162 pads lie over a strap of their net), and 6.2% for the thinned trial grid with
pads (7.3% with M6 back at 10.8 um). In that trial the field's own drop was 10 to 17 mV, and the
rest came from the partition row and the strip, where the straps were thinned: 25 to 43 mV. So a
grid that meets 2% needs stronger straps over the partitions and in the strip, the two places
where routing is shortest of tracks. The trial was not merged, and the grid and feed points stay
as in record 012. The feed points were generated again from the current grid (commit 7ac4c48),
since one VSS point of the committed file lay on no strap.

The timing audit, tried again
-----------------------------

Record 012 gave a search from one port of the routed partition as 0 to 3 ms in a session of the
flow's own. That figure was wrong. In a timer session of the routed partition at SS, with
the SDC procedures that sign-off provides, propagated clocks and the slow corner's SPEF, one search from one input
port with ``find_timing_paths -path_delay min_max -from`` took:

.. list-table::
   :header-rows: 1

   * - Session
     - Seven ports (``cfg_addr[0]``, ``stage_data[5]``, ``rx_data_0[3]`` and others)
   * - the SDC without its exceptions, as the audit's first pass
     - 2.8 to 5.3 s each
   * - the same, with plain clock budgets in place of ``-reference_pin`` ones
     - 2.4 to 2.6 s each
   * - the whole SDC
     - 2.9 to 4.3 s each
   * - setup only, ``-from`` or ``-through``
     - 1.8 to 2.5 s each

The cost is the timer's filtered search over about 120,000 cells, whatever the constraints. The
top's 5,767 ports, searched before and after the exceptions, come to about 8 hours a mode, so the
'tool:' rows for sdc, constrained and exceptions at the top stay, with the figures above.

The partition's slew miss
-------------------------

The one pin over its slew limit, ``u_core_clock_mux.u_mux/A2`` at 320.4 ps against 320 ps, is
the mux's select input, driven by the mux's own INVx1 from ``scan_mode``, not its ``scan_clk``
input as records 008 to 012 said. The clock tree stage moved the mux to (90.5, 78.6) um among its
loads, while the inverter stayed at (130.0, 180.9) um by the ``scan_mode`` pin, so the inverter
drives about 140 um of wire, and repair leaves the net alone since ``scan_mode`` is held by case
analysis in both modes. It stays listed.

Not done
--------

The partition was not changed, so its sign-off results of records 008 and 012 stand. At the top
drc, clocks, the timing audit (sdc, constrained, exceptions) and the routing check's end were not
run, and the layout and timing runs above are partial runs. No CI run was made of these commits
on this machine.
