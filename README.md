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
under the notch (record 022).

## Status

Both levels were last built in record 023, from the RTL of commit 3d7568d and the flow of commit
a6c067e. The partition's layout is that of record 022: the only later change that reaches its flow
is the router hook that lists faulted nets, and its ECO stage, run again with it on the routed
partition, routes the same one net and ends with no fault. The top's layout is new: its clock tree
stage now gives each SRAM's clock wire a copy of the buffer above the nearest leaf, where the SRAMs
used to hang on trunk nets of the balanced tree. All figures below come from the builds of record
023 unless a row names another record; the CI run of commit 098db22 (record 024) rebuilt both
layouts with the same figures. The run records are in `runs/`, and every open item stands
in `signoff/pending`.

The RTL of 3d7568d mends three error cases at the ports: a restart marker hit by one bit error is
corrected from the syndrome of its code, the record of the last transmitting flit that the marker
names outlives a core and a transmit reset asserted together, and a data flit hit in its type field
and in one more bit is kept as a damaged flit, which returns its credit and ends the job that meets
it with an error. Each has a partition bench step that fails on the RTL before it and passes after
it (`marker_hit`, `core_transmit_marker`, `damaged_credits`), and the specification, the interface
chapter, the integration notes, the protocol chapter and the design review state the rules.

The partition `rse_port` is **not signed off**. On its layout (122,240 cells, final stage +5.44 ps
setup and +10.08 ps hold, no router violation) every sign-off check that was run passes but the
size check (the limits plan 70,000 cells): lock, design, structure, crossings, equivalence, rtl,
placement, grid, routing, lvs, drc (88 of 437 windows), parasitics, corners, electrical, the 30
slack items (setup +9.9 ps, hold +8.9 ps), power (63.77 mW) and IR drop (0.88%), all in record 022,
and gatesim (24 of 24 items) in record 023. The checks ran as subsets, since a whole run does not
fit the machine's memory. Its bench, coverage and mutant checks pass on the current bench in the CI
run of commit 098db22 (record 024): bench 21 of 21 items, 99.40% of lines and 98.90% of branches,
and mutants 30 of 30 and 20 of 20 in control logic, none surviving. Sign-off notes that the design's
own bench (the top bench, through `u_port0`) catches 80.0% and 85.0% of them alone, which is what a
release counts, against the 85% and 70% bars. The timing audit (clocks, sdc, constrained,
exceptions) was not run on this layout, and `runs/signoff.csv` keeps record 016's figures, which
this layout has moved (no run with `--record`).

The top `rse_top` is **not signed off**. Its layout misses setup by 74.90 ps in the final stage
(TNS -13.9 ns) and routes with 6,594 router violations and 4 routing loops, against -198.81 ps and
3,003 violations in record 022's layout, 4,788 of them in the strip over `u_port2`'s staging pins.
On this layout sign-off's structure, crossings, grid, power, placement, macros, parasitics and
corners checks pass. Its slack check fails (setup -93.36 ps at SS in mode func, hold -87.90 ps at SS
and -95.59 ps at FF in mode shift) and so does its electrical check (8 pins over their slew limits
at SS). Its IR drop is 11.15% on VDD and 11.26% on VSS (sign-off ir, against 2%), and its equiv, rtl and gatesim (24 of 24) checks pass; its clocks check had not finished when this state landed, and `make reports` reads 755.3 ps of `core_clk` insertion and 134.8 ps of skew across the levels at SS. Its design, bench, coverage and mutant checks pass in the CI run of commit
098db22 (bench 36 of 36 items, 99.47% of lines, 98.63% of branches, mutants 26 of 30 and 18 of 20). The routing, lvs and drc checks
and the timing audit were not run on this layout; record 021's drc check of record 020's layout
found 1,390 markers at the same places.

Closed:

* the three error cases above, each with a partition bench step that fails before 3d7568d and
  passes on it in both simulators; the top bench's twelve runs pass unchanged (workload 20.63 G
  elements/s at port 3, flit latency 19 cycles);
* a reset of one or two domains of the upstream engine, together or alone, in mid-traffic, ends only
  the jobs that lost flits, and a marker hit by one bit error acts as an intact one;
* the protocol models (`make model` passes, and `make model-counterexample` shows each rule's need,
  seventeen variants with the four new ones for these rules);
* the partition's layout and its sign-off checks named above, and its bench steps for the two
  mutants that survived the CI run of 638e3c3;
* the top's checks named above, and CI's layout gate, which failed the CI run of 638e3c3 on nine
  dead ends and now passes listed loops and dead ends alone (the final stage leaves no dead end);
* CI's time: the partition bench now runs each step in a process of its own, so that it builds in
  8 minutes where one process took the compiler hours and stopped a CI run at its time limit, and
  `.ci/run` on commit 098db22 passed in 86 minutes from an empty build folder (record 024);

Open:

* losses that no marker shows: a marker hit by two or more bit errors is removed like a stray flit,
  and a reset of all three domains of the upstream engine together clears its record as at
  power-on. A job that lost only flits that no later flit shows, and is the last on its link, then
  waits until its engine's core reset (specification, Link restart; integration notes, Resets);
* some double errors in a flit that used no credit are kept as damaged flits and return a credit
  that was never spent (a marker hit in its type field and in another lane, an idle slot hit in two
  lanes), so the upstream engine holds one credit too many until the next link restart;
* the protocol model run with a restart at any time in two-flit jobs (`make model-ring-two-flit-any`)
  was not run under the marker rules, and timed out undecided under the old ones;
* at the top: setup at SS, hold in mode shift, 6,594 router violations and 4 routing loops (the
  router stopped after eight rounds at 7,684), `core_clk` insertion and skew, 8 pins over their
  slew limits, the static IR drop (11.15% and 11.26%), the design rules, lvs and the timing audit;
* at both levels, the cell count against the plan (the size check) and the throughput goal at port
  3 (0.971 against 0.98);
* at a release, which counts only the design's own bench, the top bench catches 80.0% of the
  partition's mutants against the 85% bar (record 024);
* sign-off's gatesim check of the partition on the bench of commit 098db22 (it passed on record
  022's bench).

The top's mutant check passes both items. Its survivors are the five of record 021 and one in
control logic that record 022 added: the receive queue's head lost-flit multiplexer with each term
inverted, which the top bench does not reach. The partition bench catches that mutant (run by hand
on a copy of `rse_rx_queue.v`: the sequence run fails in steps `crc_job_after_loss` and
`crc_older_held`, and the restart run fails too).

No ECO or patch script was retired by this build. The partition's ECO stage and the top's supply
patch and faulted-net routing run in the flow and in CI. The router tries of record 021 stay in
`tools/route_tries.tcl`, outside the build and CI, and run on the routed top of commit e402f6a.

RTL freeze was declared at commit 38f5973. Records 023 and 024 change no RTL. The RTL changes after it, in
records 016, 018, 019, 020, 021 and 022, each have a failing test or check or, for commits 3f01adb, 9757c43 and d0ef8dc
and for the damaged-flit rule within a restart's losses in 3d7568d, a protocol model's
counterexample as their reason (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass (+9.9 ps setup, +8.9 ps hold in sign-off); +5.44 ps and +10.08 ps in the final stage | sign-off slack of the partition, record 022 |
| Partition router violations, wiring faults | none | 0 and 0; sign-off drc and routing pass | partition final stage and sign-off, record 022 |
| Partition slew, capacitance, fanout | Liberty's limits | met, 13 of 13 items | sign-off electrical of the partition, record 022 |
| Top setup slack at SS, 709 ps | met | -93.36 ps in sign-off at SS (2,509 endpoints, TNS -53.88 ns), worst from the input `p2_drain_ready` into `u_buf2`, and met at TT and FF; -74.90 ps in the final stage (TNS -13.9 ns); -144.71 ps in flat timing of both levels (TNS -184.8 ns), on the same input paths, **open** | sign-off slack, final stage and `make reports`, record 023 |
| Top hold slack | met | sign-off: met in mode func, -87.90 ps at SS, -91.68 ps at TT and -95.59 ps at FF in mode shift; flat timing: -17.51 ps at SS and -36.63 ps at FF in mode func, -144.00 ps at SS and -91.16 ps at FF in mode shift, **open** | sign-off slack and `make reports`, record 023 |
| Top output budgets | met | met at every corner of both modes | sign-off slack, record 023 |
| Top slew, capacitance, fanout | Liberty's limits | 8 pins over at SS (5 at TT and at FF), worst `load_slew85840/A` at 0.480 ns and `u_port2/stage_data[40]` at 0.451 ns against 0.32 ns; capacitance met, **open** | sign-off electrical, record 023 |
| Top router violations | none | 6,594 after the supply patch, 5,585 of them in the strip over the partition row (4,788 over `u_port2`'s staging pins) and 614 at and north of the notch's south-west corner; 4 routing loops, no open or dead end, **open** | top final stage, record 023 |
| Top design rules | none | not run on this layout or record 022's; 1,390 markers in 9 rules on 1,007 of 5,035 windows of record 020's layout, at the places of the router's violations, **open** | sign-off drc, record 021 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s at port 3, 20.83 at ports 0 to 2), **open** | bench `test=workload`, records 020 and 022 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles from the first `core_clk` edge after the last word's capture; at most 5 cycles (3.5 ns) from the pins by the specification's receive budget | bench `test=skew`, `test=numerics` (RTL), records 020 and 022 |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound from `test=skew`; `test=numerics` bounds it at 20) | bench (RTL), records 020 and 022 |
| Utilization | 66% partition, 62% top | 65.2% partition, 61.3% of the L at the top (both routed) | `make reports` (layout figures), partition record 022, top record 023 |
| Channels | at most 12 um | 11.88 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), partition record 022, top record 023 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), partition record 022, top record 023 |
| Cells | about 70,000 per partition, 25,000 at the top | 122,240 and 68,483 synthesized, **over**; the size check allows 105,000 and 37,500 | synthesis and sign-off size, record 022 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 755.3 ps to every register and SRAM clock pin of both levels and 134.8 ps across levels, **open**; 37.5 ps in each partition (at FF 491.7 ps and 112.3 ps) | `make reports` (clock trees), record 023 |
| Receive and transmit clock trees | 380 ps, 60 ps | at most 194.5 ps from the partition pin at SS, at most 7.5 ps of skew | `make reports` (clock trees), record 023 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 217.8 ps per bit and 45.4 ps spread at SS, 98.8 ps and 20.1 ps at FF, on the final files of both levels; six buses per port | `make reports` (Gray buses), record 022 |
| Static IR drop | 1% partition, 2% top | partition 0.88% (sign-off ir passes, record 022); top 11.15% on VDD and 11.26% on VSS (sign-off ir), **open** | sign-off ir, records 022 and 023 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), partition record 022, top record 023 |
| Line and branch coverage | 90% each | top 99.47% and 98.63%, partition 99.40% and 98.90% (99.3% and 98.2% by the top bench alone); sign-off coverage passes at both levels | sign-off coverage check, CI run of 098db22, record 024 |
| Scan chains | one domain each, falling-edge first, each first stage followed by its second | 8 in the partition (longest 12,941), 34 at the top (longest 11,414); every chain of both levels shifts in simulation (`make scan-sim`; the top's 34 chains again on this layout) | floorplan and scan check and `make scan-sim`, records 022 and 023 |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and Python 3 with pytest. A
level is signed off only when `signoff run` on its configuration ends with SIGNOFF PASS; items
that fail and stand in `signoff/pending` end a run with SIGNOFF OPEN.

| Command | What it does |
|---|---|
| `make ci` | model tests; sign-off of the sources, bench, coverage and mutants at both levels, beside the flow of both levels to GDS with its slack, router and wiring gates, the floorplan and scan check, the equivalence of the routed netlists and the early sign-off of both placed levels, each beside the later stages (86 minutes on 15 processors in the run of record 024, most of it the top's routing) |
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
