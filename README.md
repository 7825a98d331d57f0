# cacomistle-rse

cacomistle-rse is the ring reduce-scatter engine of a scale-up link controller, built in ASAP7
for 1.41 GHz at SS (0.63 V, 100 C). Four port partitions (`rse_port`, placed four times) each
take one ring's upstream link of four 80-bit lanes, add the local BF16 shard and the stored
residual to every incoming MXFP8 element in FP32, requantize with stochastic rounding and send
the result downstream. The top (`rse_top`) holds the 48 SRAMs, the fill and drain channels and
the test control. The specification is in `doc/`, starting with `doc/spec.rst`.

![Routed partition, cells coloured by unit](doc/rse_port_routed.png)

The picture is the routed partition (222.2 x 185.8 um), drawn by `scripts/placement_picture.py`
from `build/rse_port/final.def`: receive lanes (dark blue) along the south-west edge beside
their pins, the receive queue and deskew (light blue) above them, the sixteen reduction lanes
(red) across the middle, the transmit side (orange) in the south-east above its pins, the staging
prefetch queue (green) under the north pins, issue and configuration (purple), and fillers
(black), which fill most of the north-east corner. The routed top, drawn the same way from
`build/rse_top/final.def`, is `doc/rse_top_routed.png`: the four partitions (light blue) along the
south edge, the 48 SRAMs (yellow) in mirrored pairs west of the notch and 8 um from it, the
buffers' logic (green and grey) above the SRAM field, and port 3's pipeline (orange) in its region
under the notch (record 020).

## Status

Both levels were last built at commit e402f6a (record 021). Its one RTL change is to the receive
lane buffer's overrun assertion, which now judges a buffer only once both of its sides have left a
reset, so that sign-off's gatesim check of the top passes from random start states. Synthesis drops
the flags that the assertion reads, so the netlists, the layouts and their figures are those of
record 020 (the partition from commit d0ef8dc, the top from commit df0d7af, which adds the top's
clock tree and floorplan settings below). The sign-off checks of record 020 that this README names
were run on record 020's build of the same netlists and settings, whose stage figures this build
repeats exactly; those of record 021 on this build. The error handling of record 020 stands: the receive queue now tells a data flit from a stray one by the flit's own bits, so a bit error in an idle slot
or a slip of lane 0 no longer ends intact jobs or stops a port, and after every ready rise the
transmitter sends a restart marker that names its last transmitting flit, so the jobs whose flits
the upstream engine dropped, or a receive reset took, end at their check instead of waiting. The
header of a CRC-failed flit is no longer trusted to discard it. Each repair has a bench step or
phase that fails on the RTL before it and passes after it, and the specification, the interface
chapter and the protocol chapter state the rules that they leave (record 020). Commits after
e402f6a change only documents, the random-start bench target (`make sim-random`), the router
tries in `tools/` and sign-off files. All figures below
come from that build unless a row names another record. The run records are in
`runs/`, and every open item stands in `signoff/pending`.

The partition `rse_port` is **not signed off**. On its new layout every sign-off check that was
run passes but the size check (the limits plan 70,000 cells and the partition synthesizes to
121,743): lock, design, bench (21 of 21 items, the top bench's twelve runs), coverage (99.40% of
lines, 98.88% of branches) and mutants (29 of 30, and 20 of 20 in control logic), which also run
the partition bench's four runs, on the final bench (record 021), gatesim, structure, crossings, equivalence, rtl, placement, grid, lvs, routing,
drc, parasitics, corners, electrical, the 30 slack items (setup +8.1 ps and hold +8.8 ps), power
(64.35 mW) and IR drop (0.85%). The drc check, which had no result on record 019's layout,
passes. The checks ran as subsets, since a whole run does not fit the machine's memory. The timing audit (clocks, sdc, constrained, exceptions) was run on record 020's build and had no
result when that state was landed after 2.5 hours, and
`runs/signoff.csv` keeps record 016's figures, which this layout has moved (no run with `--record`).

The top `rse_top` is **not signed off**. Its function checks (bench, coverage, mutants) pass on the
RTL of e402f6a, and so does gatesim (24 of 24 items: the top bench's twelve runs on the synthesized
and the final netlist, from three random start states and from all ones; record 021). Placement,
macros, grid, structure, crossings, equivalence and rtl pass on its final layout. Setup at SS,
hold in mode shift, the router's violations and the clock tree stay open (below). Power passes
(23 items, 538.2 mW), its ir check finds 11.11% and 11.54% against 2%, its lvs check traces 408 shorts (the other 6 items pass), its drc check fails 9 of its 12 items
with 1,390 markers on the 1,007 windows that it reads (record 021; 1,230 of them in the strip over
`u_port2`'s staging pins and 78 at the notch's south-west corner, where the router's violations
lie), its routing check had no result when record 020's state was landed after an hour, and its
clocks check and its timing audit (a 'tool:' row, about 6 h a mode) were not run on this layout.

Closed:

* the two faults of record 020, each with a failing test that now passes: the partition bench
  (`tb/rse_port_tb.sv`, steps `idle_bit_error`, `crc_job_after_loss`, `lane0_slip`,
  `tx_reset_drop`, `rx_reset_drop`, `lock_drop` and `core_reset_marker`) and the top bench's phases
  (`resets` `idlebit`, `txdrop` and `rxdrop`, and `ring` `ringdrop`, on every port); the top's
  twelve runs pass in sign-off's bench check and the partition's four in its coverage and mutant
  checks, and all sixteen in the other simulator;
* a bit error in an idle slot costs no job and no credit, and only the jobs that lost flits end with
  an error after a lane slip, a lost lock, or a transmit, receive or core reset of one domain of one
  engine, however long the upstream engine takes to send the other jobs' flits;
* the protocol models (`make model` passes, and `make model-counterexample` shows each new rule's
  need, thirteen variants), and the two-flit ring run with a restart in a job
  (`make model-ring-two-flit`, 42.3 million states, no error);
* the partition's layout and its sign-off checks named above;
* the top's gatesim check from random start states (record 021): the receive lane buffer's overrun
  assertion fired before the synchronized resets had reached the buffer, and now judges only once
  both of its sides have left a reset;
* the partition's coverage and mutant checks on the final bench (record 021);
* the top's function checks (bench, coverage, mutants), its placement, macros, grid, structure,
  crossings, equivalence and rtl checks, its scan chains and scan shift simulation, its Gray buses,
  and its channels (11.88 um, below the 12 um limit, with the partition row raised by 4 rows).

Open:

* two losses that the marker cannot show: a marker that the link hits is removed like a stray flit,
  and a core reset and a transmit reset of the upstream engine asserted together clear its record,
  as at power-on. A job that lost only flits that no later flit shows, and is the last on its link,
  then waits until its engine's core reset (specification, Link restart; integration notes, Resets);
* two or more bit errors in one flit that hit its type field and another bit leave it a stray flit,
  which returns no credit, so the upstream engine runs a credit short until the next link restart;
* the protocol model run with a restart at any time in two-flit jobs (`make model-ring-two-flit-any`)
  was not run under the marker rules, and timed out undecided under the old ones;
* at the top: setup at SS (sign-off and flat timing), hold in mode shift, 6,543 router violations
  and 4 routing loops (the router stopped after seven rounds; 5,433 of the violations lie in the
  strip between the partition row and the SRAM field, most over `u_port2`'s staging pins; three
tries on the routed database did not close it, record 021), the drc check's 1,390 markers in 9
rules at the same places, `core_clk`
  insertion and skew, 11 pins over their slew limits, the 408 shorts that lvs traces, the static IR
  drop and the timing audit;
* at both levels, the cell count against the plan (the size check) and the throughput goal at port
  3 (0.971 against 0.98).

The top's mutant check catches 26 of 30 mutants and 19 of 20 in control logic. Of its five
survivors, three lie in logic that this record does not change (the deskew's flit register load,
the block scale's pair flag and the lane's infinity sign), which the bench does not reach from the
ports by its reading of the RTL, and two change no output by reading the RTL: the reset value of
`lost_issue`, which can only clear a loss that the reset has already cleared, and a staging SRAM's write enable stuck at 1,
which rewrites each word before it is read again (these readings are not proved). Two survivors of
the first draw, on the restart losses at a core reset and on a lost flit of a new job while an
errored job is open, got phases (`resets` `resetloss`, `sequence` `heldtype`) and are caught now.
The partition's mutant check on the final bench catches 29 of 30 mutants (one more proved
equivalent) and 20 of 20 in control logic, and its coverage check passes (99.40% of lines, 98.88% of
branches; record 021). The steps `lost_jobs`, `marker_offsets` and `reset_first_job`, written in
record 020 for three survivors of the bench before them, catch those mutants now. The one survivor
is the prefetch's `read_ptr[1]` of record 015.

No ECO or patch script was retired by this build. The partition's ECO stage and the top's supply
patch and faulted-net routing run in the flow and in CI. Two top settings changed with the
partition's new outline (record 020). The top's own clock tree now has a skew limit of 105 ps: at
60 ps the tree builder found no balanced tree and built one of 25 levels, 956.5 ps to the top's
registers, which left -284.89 ps after global routing. And the partition row now rises by whole
rows where the SRAM grid would round the channel over it past 12 um (4 rows, to 11.88 um, here);
lowering the field a grid step instead left global routing 1,082 gcell edges short.

RTL freeze was declared at commit 38f5973. The RTL changes after it, in records 016, 018, 019 and
020, each have a failing test or, for commits 3f01adb, 9757c43 and d0ef8dc, a protocol model's
counterexample as their reason (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass (+8.1 ps setup, +8.8 ps hold in sign-off); +4.83 ps and +10.05 ps in the final stage | sign-off slack of the partition, record 020 |
| Partition router violations, wiring faults | none | 0 and 0; sign-off drc and routing pass | partition final stage and sign-off, record 020 |
| Partition slew, capacitance, fanout | Liberty's limits | met, 13 of 13 items | sign-off electrical of the partition, record 020 |
| Top setup slack at SS, 709 ps | met | -150.56 ps in sign-off at SS (2,664 endpoints, TNS -93.05 ns), worst an input path from `u_port2/drain_valid`; -140.24 ps in the final stage (TNS -48.4 ns) and -155.79 ps in flat timing of both levels (TNS -217.6 ns), **open** | sign-off slack, final stage and `make reports`, record 020 |
| Top hold slack | met | sign-off: met in mode func, -40.44 ps at SS and -51.08 ps at FF in mode shift; flat timing: -3.38 ps at SS and -24.52 ps at FF in mode func, -147.27 ps at SS and -85.46 ps at FF in mode shift, **open** | sign-off slack and `make reports`, record 020 |
| Top output budgets | met | met at every corner of both modes | sign-off slack, record 020 |
| Top slew, capacitance, fanout | Liberty's limits | 11 pins over at SS (6 at FF), worst `u_port2/stage_data[164]` at 0.433 ns against 0.32 ns; capacitance met, **open** | sign-off electrical, record 020 |
| Top router violations | none | 6,543 after the supply patch, 5,433 of them in the strip over the partition row, most over `u_port2`'s staging pins; 4 routing loops, **open** | top final stage, records 020 and 021 |
| Top design rules | none | 1,390 markers in 9 rules (M4.S.2 872, M6.S.2 196, M5.S.2 106, V5.S.1-2-3 106, V6.S.1-2-3 48, V4.S.1-2-3 46, M7.S.2 12, M2.S.6 2, M3.S.6 2) on 1,007 of 5,035 windows, **open** | sign-off drc, record 021 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s at port 3, 20.83 at ports 0 to 2), **open** | bench `test=workload`, record 020 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles from the first `core_clk` edge after the last word's capture; at most 5 cycles (3.5 ns) from the pins by the specification's receive budget | bench `test=skew`, `test=numerics` (RTL), record 020 |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound from `test=skew`; `test=numerics` bounds it at 20) | bench (RTL), record 020 |
| Utilization | 66% partition, 62% top | 65.7% partition, 61.2% of the L at the top (both routed) | `make reports` (layout figures), record 020 |
| Channels | at most 12 um | 11.88 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), record 020 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), record 020 |
| Cells | about 70,000 per partition, 25,000 at the top | 121,743 and 68,509 synthesized, **over**; the size check allows 105,000 and 37,500 | synthesis and sign-off size, record 020 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 776.5 ps to every register and SRAM clock pin of both levels and 160.6 ps across levels, **open**; 29.8 ps in each partition | `make reports` (clock trees), record 020 |
| Receive and transmit clock trees | 380 ps, 60 ps | at most 200.6 ps from the partition pin at SS, at most 8.2 ps of skew | `make reports` (clock trees), record 020 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 194.1 ps per bit and 29.1 ps spread at SS, 90.6 ps and 15.4 ps at FF, on the final files of both levels; six buses per port | `make reports` (Gray buses), record 020 |
| Static IR drop | 1% partition, 2% top | partition 0.82% on VDD and 0.85% on VSS (sign-off ir passes); top 11.11% on VDD and 11.54% on VSS, **open** | sign-off ir, record 020 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), record 020 |
| Line and branch coverage | 90% each | top run 99.54% of lines and 98.79% of branches; partition 99.40% and 98.88% | sign-off coverage check, record 021 |
| Scan chains | one domain each, falling-edge first, each first stage followed by its second | 8 in the partition (longest 12,914), 34 at the top (longest 11,414); every chain of both levels shifts in simulation (`make scan-sim`) | floorplan and scan check, record 020 |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and Python 3 with pytest. A
level is signed off only when `signoff run` on its configuration ends with SIGNOFF PASS; items
that fail and stand in `signoff/pending` end a run with SIGNOFF OPEN.

| Command | What it does |
|---|---|
| `make ci` | model tests; sign-off of the sources, bench, coverage and mutants at both levels, beside the flow of both levels to GDS with its slack, router and wiring gates, the floorplan and scan check, the equivalence of the routed netlists and the early sign-off of both placed levels, each beside the later stages (137 minutes on 15 processors in record 012, most of it the top's routing) |
| `make signoff` | both levels from a clean checkout to GDS, a full `signoff run` of the partition and then the top, and the project's own checks (scan shift simulation, equivalence, clock, flat timing, Gray-bus and layout reports) |
| `make port-final`, `make top-final` | the flow of one level to its routed, filled layout, netlist, SPEF and GDS |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make reports` | clock trees, flat timing, Gray buses and layout figures across both levels |
| `make scan-sim` | the scan shift simulation of both levels' routed netlists |
| `make sim` | every run of both benches (the top's twelve and the partition's four) in both simulators, and `make sim-random` |
| `make sim-random` | the top bench's twelve runs in the four-state simulator from three random start states of `rse_top` (3 minutes) |
| `make model` | the three Murphi protocol models (outside CI); `make model-counterexample` runs the variants that show each rule's need |
| `make power-sources` | the supply feed points that sign-off reads for IR drop |

Make `build/` a link to a folder of your own before a long run; CI starts from an empty tree.
The design's description, outlines and budgets are in `doc/spec.rst`, the ports, registers and
packets in `doc/interface.rst`, the chip team's notes in `doc/integration.rst`, the review
findings in `doc/design_review.rst`, the protocol models in `doc/protocol.rst`, and the runs in
`runs/`. Which tool runs each step is in `tools/README.rst`.
