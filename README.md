# cacomistle-rse

cacomistle-rse is the ring reduce-scatter engine of a scale-up link controller, built in ASAP7
for 1.41 GHz at SS (0.63 V, 100 C). Four port partitions (`rse_port`, placed four times) each
take one ring's upstream link of four 80-bit lanes, add the local BF16 shard and the stored
residual to every incoming MXFP8 element in FP32, requantize with stochastic rounding and send
the result downstream. The top (`rse_top`) holds the 48 SRAMs, the fill and drain channels and
the test control. The specification is in `doc/`, starting with `doc/spec.rst`.

![Routed partition, cells coloured by unit](doc/rse_port_routed.png)

The picture is the routed partition (221.5 x 185.0 um), drawn by `scripts/placement_picture.py`
from `build/rse_port/final.def`: receive lanes (dark blue) along the south-west edge beside
their pins, the receive queue and deskew (light blue) above them, the sixteen reduction lanes
(red) across the middle, the transmit side (orange) in the south-east above its pins, the staging
prefetch queue (green) under the north pins, issue and configuration (purple), and fillers
(black), which fill most of the north-east corner. The routed top, drawn the same way from
`build/rse_top/final.def`, is `doc/rse_top_routed.png`: the four partitions (light blue) along the
south edge, the 48 SRAMs (yellow) in mirrored pairs west of the notch and 8 um from it, the
buffers' logic (green and grey) above the SRAM field, and port 3's pipeline (orange) in its region
under the notch (record 019).

## Status

Both levels were built again from commit 44894f6 for the port faults of record 018: a
`DESCRIPTOR` write held with four pending that the top never delivered, discards after a sequence
error that lost clean jobs and stopped the queue, and jobs that waited for ever after a lost lock or
a reset in a ring's last step. Each repair has a bench phase or check that fails on the RTL before
it and passes after it, but commits 3f01adb and 9757c43, whose reason is a protocol model's
counterexample, and the specification, the interface chapter and the protocol chapter
state the rules that they leave (record 018). Later commits change only the documents and
`signoff/pending`. All figures below come from that build unless a row
names another record. The run records are in `runs/`, and every open item stands in
`signoff/pending`.

The partition `rse_port` is **not signed off**. On its new layout, the sign-off checks that were run
pass but the size check (the limits plan 70,000 cells and the partition synthesizes to 120,675):
lock, design, bench (twelve runs and the partition bench's three), coverage, mutants, drc, gatesim, structure, crossings, equivalence, rtl, placement, grid, lvs, routing, power, IR drop, electrical and the 30 slack items. A whole run with `--record` was stopped by the machine's memory limit after 40
minutes, so the timing audit (clocks, sdc, constrained, exceptions) was not run on this layout, and
`runs/signoff.csv` keeps record 016's figures; record 016's whole run passed the audit on the layout
before.

The top `rse_top` is **not signed off**. Its function checks (bench, coverage, mutants) pass, and so
do placement, macros, grid, power, structure, crossings, equivalence and rtl on its layout before the
final stage routed six nets again. Setup, hold in both modes, one output budget, slew, the router's
violations and the clock tree stay open (below). A run of its lvs, ir and routing checks on this layout was stopped by the machine's memory limit, so their figures stay those of record 016. Its drc and gatesim checks and its timing
audit (a 'tool:' row, about 6 h a mode) were not run.

Closed:

* the three port faults of record 018, each with a failing test that now passes: the partition
  bench (`tb/rse_port_tb.sv`, runs `descriptors`, `counters` and `sequence`) and the top
  bench's phases (`config` `pending`, `sequence` `lossy` and `held`, `ring` `ringend` and
  `ringwait`), twelve top runs in both simulators;
* a middle-hop job that ends with an error sends its remaining flits with NaN scales, and a wait
  limit of 4,096 cycles after a link restart or a flit lost to its type field ends a job whose
  flits do not come, so a ring finishes its steps after a lost lock, a link error or a reset of one
  domain of one engine, but for the case listed below;
* the partition's sign-off timing (30 slack items, setup +20.5 ps and hold +8.5 ps, electrical),
  power (62.9 mW), IR drop (0.95%), gatesim, lvs, equivalence and the other checks named above, with
  no router violation and no wiring fault;
* the top's hold in flat timing of both levels in mode func, now met (+28.42 ps at SS, +2.59 ps at
  FF), and its scan chains and scan shift simulation;
* the top's global routing, which failed with the partition's repairs at the foot of the gap between
  the SRAM field and the notch, now that the field stands 8 um off the notch; the top's `scan_mode`
  net, now buffered to each partition pin (record 017);
* the protocol models' message and handshake models (`make model`, outside CI).

Open:

* the partition bench's run `restart`, which fails: a lost lock that takes the flits of a job that
  has not started and the first flits of the job behind it leaves the second job waiting until a
  core reset; the protocol models find this trace and a second one (a lost flit followed by a
  CRC-failed flit in the last job), so `make model` and `make sim` fail; a flit dropped for its type
  field returns no credit, so the upstream engine runs one credit short until the next link restart;
* at the top: setup at SS (sign-off and flat timing), hold in mode shift (about -37 ps, on scan
  hops between the buffers' registers) and 1.03 ps in mode func at FF, one output budget (0.74 ps),
  28 pins over their slew limits, 1,819 router violations and 3 routing loops, `core_clk` insertion
  and skew, the static IR drop (13.30% on VDD in record 016, not measured again) and the timing audit;
* at both levels, the cell count against the plan (the size check) and the throughput goal at port
  3 (0.971 against 0.98).

The top's mutant check passes and keeps four survivors of earlier records that the bench cannot
reach from the ports by its reading of the RTL; these readings are not proved. The partition's mutant check passes (29 of 30, 19 of 20 in control logic) and keeps one new survivor: the wait limit's counter held on while a flit is at the head (`wait_counting` with `!head_valid` stuck at 1). No bench run meets it, since it needs a job that waits 4,096 cycles after a loss with a flit at the head that it cannot issue, and no test for it was written in this session.

No ECO or patch script was retired by this build. The partition's ECO stage buffered its clock
select inverter, and found no `scan_mode` load beyond 60 um to buffer; the top's supply patch acted
on it. All run in the flow and in CI.

RTL freeze was declared at commit 38f5973. The RTL changes after it, in records 016 and 018, each
have a failing test or, for commits 3f01adb and 9757c43, a protocol model's counterexample as their
reason (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass (+20.5 ps setup, +8.5 ps hold in sign-off); +10.13 ps and +10.07 ps in the final stage | sign-off slack of the partition, record 018 |
| Partition router violations, wiring faults | none | 0 and 0 | partition final stage, record 018 |
| Partition slew, capacitance, fanout | Liberty's limits | met, 13 of 13 items | sign-off electrical of the partition, record 018 |
| Top setup slack at SS, 709 ps | met | -157.39 ps in sign-off at SS (45 endpoints, TNS -1.64 ns) and -4.90 ps at TT (1 endpoint), met at FF; -151.42 ps in the final stage and -151.51 ps in flat timing of both levels (TNS -22.9 ns), **open** | sign-off slack, final stage and `make reports`, record 018 |
| Top output budgets | met | -0.74 ps at SS on one output (`p2_fill_ready`), **open** | sign-off slack, record 018 |
| Top hold slack | met | sign-off: -1.03 ps at FF in mode func (3 endpoints), -36.68 ps at SS and -31.24 ps at FF in mode shift; flat timing: +28.42 ps at SS and +2.59 ps at FF in mode func, -37.09 ps at SS and -30.62 ps at FF in mode shift, **open** | sign-off slack and `make reports`, record 018 |
| Top slew, capacitance, fanout | Liberty's limits | 28 pins over at SS (21 at FF), worst a staging read register at 0.863 ns and `u_port2/stage_data[197]` at 0.842 ns against 0.32 ns; the `scan_mode` pins are no longer over; capacitance met, **open** | sign-off electrical, record 018 |
| Top router violations | none | 1,819 after the supply patch and a second route of the faulted nets, 906 of them in the strip over the partitions' north pins; 3 routing loops, **open** | top final stage, record 018 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s at port 3, 20.83 at ports 0 to 2), **open** | bench `test=workload`, record 018 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles from the first `core_clk` edge after the last word's capture; at most 5 cycles (3.5 ns) from the pins by the specification's receive budget | bench `test=skew`, `test=numerics` (RTL), record 018 |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` (RTL), record 018 |
| Utilization | 66% partition, 62% top | 64.5% partition, 61.3% of the L at the top (both routed) | `make reports` (layout figures), record 018 |
| Channels | at most 12 um | 11.61 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), record 018 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), record 018 |
| Cells | about 70,000 per partition, 25,000 at the top | 120,675 and 68,455 synthesized, **over**; the size check allows 105,000 and 37,500 | synthesis and sign-off size, record 018 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 752.5 ps to every register and SRAM clock pin of both levels and 148.5 ps across levels, **open**; 30.4 ps in each partition; at FF 486.7 ps and 111.9 ps | `make reports` (clock trees), record 018 |
| Receive and transmit clock trees | 380 ps, 60 ps | at most 193.2 ps from the partition pin at SS, at most 9.1 ps of skew | `make reports` (clock trees), record 018 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 229.6 ps per bit and 41.2 ps spread at SS, 108.5 ps and 18.4 ps at FF, on the final files of both levels; six buses per port | `make reports` (Gray buses), record 018 |
| Static IR drop | 1% partition, 2% top | partition 0.95% (6.6 mV on VSS, 0.90% on VDD, sign-off ir passes); top 13.30% on VDD and 11.36% on VSS on record 016's layout, not measured again, **open** | sign-off ir, record 018 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), record 018 |
| Line and branch coverage | 90% each | top run 99.83% of lines (1,188 of 1,190) and 99.42% of branches (515 of 518); partition 99.77% of lines (869 of 871) and 99.23% of branches (386 of 389) | sign-off coverage check, record 018 |
| Scan chains | one domain each, falling-edge first, each first stage followed by its second | 8 in the partition (longest 12,779), 34 at the top; every chain of both levels shifts in simulation (`make scan-sim`) | floorplan and scan check, record 018 |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | model tests; sign-off of the sources, bench, coverage and mutants at both levels, beside the flow of both levels to GDS with its slack, router and wiring gates, the floorplan and scan check, the equivalence of the routed netlists and the early sign-off of both placed levels, each beside the later stages (137 minutes on 15 processors in record 012, most of it the top's routing) |
| `make signoff` | both levels from a clean checkout to GDS, a full `signoff run` of the partition and then the top, and the project's own checks (scan shift simulation, equivalence, clock, flat timing, Gray-bus and layout reports) |
| `make port-final`, `make top-final` | the flow of one level to its routed, filled layout, netlist, SPEF and GDS |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make reports` | clock trees, flat timing, Gray buses and layout figures across both levels |
| `make scan-sim` | the scan shift simulation of both levels' routed netlists |
| `make sim` | every run of both benches (the top's twelve and the partition's four) in both simulators; the partition's run `restart` fails (record 018) |
| `make model` | the three Murphi protocol models (outside CI); it fails on the pipeline model's deadlock (record 018) |
| `make power-sources` | the supply feed points that sign-off reads for IR drop |

Make `build/` a link to a folder of your own before a long run; CI starts from an empty tree.
The design's description, outlines and budgets are in `doc/spec.rst`, the ports, registers and
packets in `doc/interface.rst`, the chip team's notes in `doc/integration.rst`, the review
findings in `doc/design_review.rst`, the protocol models in `doc/protocol.rst`, and the runs in
`runs/`. Which tool runs each step is in `tools/README.rst`.
