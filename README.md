# cacomistle-rse

cacomistle-rse is the ring reduce-scatter engine of a scale-up link controller, built in ASAP7
for 1.41 GHz at SS (0.63 V, 100 C). Four port partitions (`rse_port`, placed four times) each
take one ring's upstream link of four 80-bit lanes, add the local BF16 shard and the stored
residual to every incoming MXFP8 element in FP32, requantize with stochastic rounding and send
the result downstream. The top (`rse_top`) holds the 48 SRAMs, the fill and drain channels and
the test control. The specification is in `doc/`, starting with `doc/spec.rst`.

![Routed partition, cells coloured by unit](doc/rse_port_routed.png)

The picture is the routed partition (220.9 x 184.7 um), drawn by `scripts/placement_picture.py`
from `build/rse_port/final.def`: receive lanes (dark blue) along the south-west edge beside
their pins, the receive queue and deskew (light blue) above them, the sixteen reduction lanes
(red) across the middle, the transmit side (orange) in the south-east above its pins, the staging
prefetch queue (green) under the north pins, issue and configuration (purple), and fillers
(black), which fill most of the north-east corner. The routed top, drawn the same way from
`build/rse_top/final.def`, is `doc/rse_top_routed.png`: the four partitions (light blue) along the
south edge, the 48 SRAMs (yellow) in mirrored pairs west of the notch, the buffers' logic (green
and grey) above the SRAM field, and port 3's pipeline (orange) in its region under the notch
(record 016).

## Status

Both levels were built again from commit 30eacb6 for the ten port faults of record 016 (a fifth
descriptor written over a pending one, discards after a sequence error, DRAIN packets cut inside a
job, the error counter clear, the link after transmit, core and receive resets and after a lost
lock, the elastic buffers' alignment compare, and the partition's scan stitch). Each repair has a
bench phase or check that fails on the RTL before it and passes after it (record 016). All figures
below come from that build unless a row names another record. The run records are in `runs/`, and
every open item stands in `signoff/pending`.

The partition `rse_port` passes every sign-off check but one in its full run with `--record`
(record 016): the size check, since the limits now plan 70,000 cells a partition and the
partition synthesizes to 120,269. Its verdict is therefore SIGNOFF OPEN, and it is **not signed
off**. The top `rse_top` is **not signed off**: sign-off's timing, function and most layout and logic
checks were run on its new layout; its drc, routing and gatesim checks and its timing audit were
not.

Closed:

* the ten port faults, each with a failing test that now passes: the partition bench
  (`tb/rse_port_tb.sv`, runs `descriptors` and `counters`) and the top bench's phases, twelve runs
  in both simulators; the receive lanes' buffers assert that no word is written over an unread
  entry;
* the testbench's downstream receiver is the specification's receiver, with no notice of the
  port's resets and no allowance while quiet, and a ring run holds a lost lock and transmit resets;
* the partition in sign-off: setup and hold in both modes at SS, TT and FF (30 items), electrical,
  drc, lvs, grid, ir, power, routing, crossings, equivalence, rtl, gatesim, bench (twelve runs and
  the partition bench), coverage and mutants; no router violation and no wiring fault;
* the top in sign-off on its new layout: hold in mode func and the output budgets at every
  corner, setup at TT and FF, capacitance, placement, macros, grid, power, structure, crossings,
  equivalence and rtl; the top's global route ends with 1 overflowed edge, now that port 3's
  pipeline flops keep their region through the scan swap;
* the floorplan and scan check on both placed levels, with the new item that pairs every
  synchronizer first stage with its second; the scan shift simulation and the equivalence of both
  routed netlists; the Gray-bus report and the layout figures of both levels;
* both Murphi protocol models, brought to the repaired restart and discard rules (`make model`,
  outside CI).

Open, at the top: setup at SS (-88.83 ps in sign-off, 1,504 endpoints; -76.93 ps in the flow and
-131.77 ps in flat timing of both levels); hold in mode shift (-49.81 ps at FF in sign-off, on
scan hops between the buffers' SRAM write-data registers), and in flat timing (-17.30 ps at FF in
mode func, -142.70 ps at SS in mode shift); `core_clk` at 755.0 ps against 650 ps with 157.4 ps
of skew across the levels at SS; 4,237 router violations and 1 routing loop, nearly all over the
west halves of `u_port1`'s and `u_port2`'s north pins; 33 pins over their slew limits, worst the
partitions' `scan_mode` pins; lvs, which traces 475 shorts from the router's; the static IR
drop (13.30% on VDD and 11.36% on VSS against 2%); the top's timing audit, a 'tool:' row, which needs a session of its own with the machine to itself;
and the top's drc and routing checks, not run on this layout. At both levels: the cell count
against the plan (the size check), and the throughput goal at port 3 (0.971 against 0.98). The
mutant checks pass at both levels and keep only the survivors of earlier records that the bench
cannot reach from the ports by its reading of the RTL (two in the partition, four at the top,
record 016); these readings are not proved.

The top's crowding has one cause that record 015 traces: each partition brings 996 pins out on
95.5 um of its 220.9 um north edge, under an 11.9 um strip that also holds the buffers' registers
and repair cells that face the partitions. The floorplan, the register regions and the
partition's pins have to change together.

No ECO or patch script was retired by this build: the partition's select and `scan_mode` buffers
and the top's supply patch all act on it, and all run in the flow and in CI.

RTL freeze was declared at commit 38f5973. The RTL changes after it, in record 016, each have a
failing test as their reason (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass (+29.3 ps setup, +8.9 ps hold in sign-off); +19.09 ps and +10.07 ps in the final stage | full sign-off run of the partition, record 016 |
| Partition router violations, wiring faults | none | 0 and 0 | partition final stage, record 016 |
| Partition slew, capacitance, fanout | Liberty's limits | met, with the select and `scan_mode` buffers of the ECO stage | full sign-off run of the partition, record 016 |
| Top setup slack at SS, 709 ps | met | -88.83 ps in sign-off (1,504 endpoints, TNS -31.3 ns), met at TT and FF; -76.93 ps in the flow and -131.77 ps in flat timing of both levels, **open** | sign-off slack, final stage and `make reports`, record 016 |
| Top hold slack | met | sign-off: met in mode func, -39.56 ps at SS and -49.81 ps at FF in mode shift; flat timing: -10.65 ps at SS and -17.30 ps at FF in mode func, -142.70 ps at SS and -74.29 ps at FF in mode shift, **open** | sign-off slack and `make reports`, record 016 |
| Top slew, capacitance, fanout | Liberty's limits | 33 pins over at SS (20 at FF), worst the partitions' `scan_mode` pins at 3.37 ns against 0.32 ns; capacitance met, **open** | sign-off electrical, record 016 |
| Top router violations | none | 4,237 after the supply patch, 4,142 of them over the west halves of `u_port1`'s and `u_port2`'s north pins; 1 routing loop, **open** | top final stage, record 016 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s at port 3, 20.83 at ports 0 to 2), **open** | bench `test=workload`, record 016 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles from the first `core_clk` edge after the last word's capture; at most 5 cycles (3.5 ns) from the pins by the specification's receive budget | bench `test=skew`, `test=numerics` (RTL), record 016 |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` (RTL), record 016 |
| Utilization | 66% partition, 62% top | 64.7% partition, 61.3% of the L at the top (both routed) | `make reports` (layout figures), record 016 |
| Channels | at most 12 um | 11.88 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), record 016 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), record 016 |
| Cells | about 70,000 per partition, 25,000 at the top | 120,269 and 68,437 synthesized, **over**; the size check allows 105,000 and 37,500 | synthesis and sign-off size, record 016 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 755.0 ps to every register and SRAM clock pin of both levels and 157.4 ps across levels, **open**; 28.2 ps in each partition; at FF 488.3 ps and 116.9 ps | `make reports` (clock trees), record 016 |
| Receive and transmit clock trees | 380 ps, 60 ps | 150.0 to 196.4 ps from the partition pin at SS, at most 7.5 ps of skew | `make reports` (clock trees), record 016 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 230.5 ps per bit and 43.0 ps spread at SS, 104.6 ps and 18.0 ps at FF, on the final files of both levels; six buses per port, not ten (the lane buffers have no write-side full check, so no read pointer crosses back) | `make reports` (Gray buses), record 016 |
| Static IR drop | 1% partition, 2% top | partition 0.99% (6.9 mV, sign-off ir passes); top 13.30% on VDD (93.1 mV) and 11.36% on VSS (79.5 mV), **open**; a grid study estimates 10.8% and 9.4% for the best grid that still routes | sign-off ir, record 016; study, record 015 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), record 016 |
| Line and branch coverage | 90% each | partition 99.8% of lines (836 of 838) and 99.2% of branches (367 of 370) | sign-off coverage check, record 016 |
| Scan chains | one domain each, falling-edge first, each first stage followed by its second | 8 in the partition (longest 12,757), 34 at the top (own two of 11,414); every chain shifts in simulation | floorplan and scan check, `make scan-sim`, record 016 |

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
| `make sim` | every run of both benches (the top's twelve and the partition's two) in both simulators |
| `make model` | the two Murphi protocol models (outside CI) |
| `make power-sources` | the supply feed points that sign-off reads for IR drop |

Make `build/` a link to a folder of your own before a long run; CI starts from an empty tree.
The design's description, outlines and budgets are in `doc/spec.rst`, the ports, registers and
packets in `doc/interface.rst`, the chip team's notes in `doc/integration.rst`, the review
findings in `doc/design_review.rst`, the protocol models in `doc/protocol.rst`, and the runs in
`runs/`. Which tool runs each step is in `tools/README.rst`.
