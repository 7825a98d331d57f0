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
and grey) in the strip above them, and port 3's pipeline (orange) along the field's south-east
edge, not in its region under the notch (record 015).

## Status

The partition `rse_port` is **signed off**: its full sign-off run with `--record` gave SIGNOFF
PASS at commit f63db16 (record 015), and later commits left its layout and views unchanged to
the last byte. The top is **not signed off**. Both levels are routed at full size to GDS. The
partition's figures come from its layout of commit 0333de5 (record 015), which buffers the core
clock mux's select input after routing and up to routing is the layout of record 007. The top was
built again on that partition's timing views, and its figures come from that build (commit
0333de5, whose top layout the later commits leave unchanged, record 015). The small change in the views moved every stage of the top, and this
layout is worse than record 013's in setup, router violations and `core_clk`. Sign-off's timing
checks (corners, parasitics, slack, electrical) were run on it; its other top figures (IR drop,
lvs) are still those of record 013's layout, and the table says so. Sources are named in each row; the run records are in
`runs/`. Every open item stands in `signoff/pending`.

Closed:

* the partition: SIGNOFF PASS in its full run (record 015), with every slack item in both modes at
  SS, TT and FF, electrical, clocks, sdc, constrained, exceptions, drc, lvs, grid, ir, power,
  routing, equivalence, rtl, crossings, gatesim, bench, coverage and mutants, and its figures in
  `runs/signoff.csv`; no router violation and no wiring fault;
* the gate-level runs of both levels: the bench passes on each level's synthesized and final
  netlists from three random starts and from all ones (sign-off gatesim, records 012 and 013),
  now that the top bench ignores drain beats until the core reset has acted;
* sign-off of the sources, the bench, its coverage and the mutants at both levels, in the CI run
  of record 012;
* the top in sign-off, on record 012's and 013's layouts: lock, size, structure, equivalence,
  rtl and crossings (record 012), placement, macros, grid, power, gatesim, parasitics and corners
  (record 013); CI proves the routed top equal to its RTL;
* the Gray-bus report on the final files of both levels, the floorplan and scan check on both
  placed levels, the scan shift simulation and the equivalence of both routed netlists, and the
  layout figures of both routed levels (record 015);
* both Murphi protocol models (`make model`, outside CI) and the four-state run after reset.

Open, at the top: setup at SS (-409.82 ps in sign-off, 3,952 endpoints; -390.98 ps in the
flow), and the output budget at 30 drain ports (-111.36 ps); hold, which sign-off misses by
68.53 ps on scan hops of port 3's drain pipeline in mode shift, and which flat timing across both levels misses by 34.24 ps at SS in mode func
and by 231.79 ps at SS in mode shift, the latter mostly because inside the partition `scan_clk`
has no tree from its pin to the root muxes; `core_clk` at 930.3 ps against 650 ps, with 154.1 ps of skew across the
levels at SS; 5,038 router violations and 6 routing loops, nearly all at the west half of
`u_port1`'s north pins (record 013's draw had 464, and lvs traced 96 shorts from them); the
static IR drop (13.4% on VDD and 11.4% on VSS against 2% on record 013's layout, with the same
grid); 64 pins over their slew limits in sign-off, worst the partitions' `scan_mode` pins at up
to 4.67 ns; port 3's pipeline
region under the notch, which holds none of its flops after the scan swap (record 015); a top
placement that holds against small changes of its inputs (records 010, 014 and 015); the top's
timing audit, not yet run to the end at 5,767 ports (a 'tool:' row; record 015 measured the
top's first search at about 48 minutes in mode func, which puts a mode at about 6 h, so it needs
a session of its own; the early run and the own flat timing and clock reports stand in); the top's drc and its routing
check, not run to the end; the throughput goal at port 3; the cell count against the plan; and
the partition's timing view in mode shift at the top.

The top's crowding has one cause that record 015 traces: each partition brings 996 pins out on
95.5 um of its 220.9 um north edge, under an 11.9 um strip that about 34,000 cells fill to half
its area, and each buffer places the two registers of a crossing side by side, so the whole
distance falls on the hops to the partition and SRAM pins. Three trials in record 015 (rows
taken out of that strip, the pipeline region kept through the scan swap, the partition's north
pins spread over 143 um) each failed global routing at the top, so the floorplan, the register
regions and the partition's pins have to change together.

RTL freeze is declared at commit 38f5973, the last change to `rtl/`: from here an RTL change
needs a reason from a report, a review or a failing test (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass | full sign-off run of the partition, record 015 |
| Partition router violations, wiring faults | none | 0 and 0 | partition final stage, record 015 |
| Partition slew, capacitance, fanout | Liberty's limits | met (the core clock mux's select input, 320.4 ps in record 008, now buffered) | full sign-off run of the partition, record 015 |
| Top setup slack at SS, 709 ps | met | -409.82 ps in sign-off (3,952 endpoints, TNS -234.3 ns), -72.07 ps at TT; -390.98 ps in the flow and -391.04 ps in flat timing of both levels; output budget missed by 111.36 ps at 30 drain ports, **open** | sign-off slack, final stage and `make reports`, record 015 |
| Top hold slack | met | sign-off: met in mode func, -53.17 ps at SS and -68.53 ps at FF in mode shift (port 3's drain pipeline scan hops); flat timing: -34.24 ps at SS and +0.51 ps at FF in mode func, -231.79 ps at SS and -84.57 ps at FF in mode shift, **open** | sign-off slack and `make reports`, record 015 |
| Top slew, capacitance, fanout | Liberty's limits | 64 pins over at SS (18 at FF), worst the partitions' `scan_mode` pins at 4.67 ns against 0.32 ns; capacitance met, **open** | sign-off electrical, record 015 |
| Top router violations | none | 5,038 after the supply patch, 4,936 of them at the west half of `u_port1`'s north pins; 6 routing loops, **open** | top final stage, record 015 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s), **open** | bench `test=workload`, record 002 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles from the first `core_clk` edge after the last word's capture; at most 5 cycles (3.5 ns) from the pins by the specification's receive budget | bench `test=skew`, `test=numerics` (RTL) |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` (RTL) |
| Utilization | 66% partition, 62% top | 64.5% partition, 61.5% of the L at the top (both routed) | `make reports` (layout figures), record 015 |
| Channels | at most 12 um | 11.88 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), record 015 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), record 015 |
| Cells | about 70,000 per partition, 25,000 at the top | 120,532 and 69,615 synthesized, **over** | synthesis, records 003 and 015 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 930.3 ps to every register and SRAM clock pin of both levels and 154.1 ps across levels, **open**; 23.1 ps in each partition; at FF 567.1 ps and 82.7 ps | `make reports` (clock trees), record 015 |
| Receive and transmit clock trees | 380 ps, 60 ps | 157.9 to 193.9 ps from the partition pin at SS, at most 9.0 ps of skew | `make reports` (clock trees), record 015 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 218.6 ps per bit and 48.6 ps spread at SS, 98.3 ps and 20.3 ps at FF, on the final files of both levels; six buses per port, not ten (the lane buffers have no write-side full check, so no read pointer crosses back) | `make reports` (Gray buses), record 015 |
| Static IR drop | 1% partition, 2% top | partition within its 1% (sign-off ir passes); top 13.39% on VDD (93.8 mV) and 11.36% on VSS (79.5 mV) on record 013's layout, **open**; a grid study estimates 10.8% and 9.4% for the best grid that still routes | sign-off ir, records 015 and 013; study, record 015 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), record 015 |
| Line and branch coverage | 90% each | 100% and 99.6% (461 of 463 branches) | sign-off coverage check |
| Scan chains | one domain each, falling-edge first | 8 in the partition (longest 12,749), 34 at the top (own two of 11,542); every chain shifts in simulation | floorplan and scan check, `make scan-sim`, record 015 |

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
| `make sim` | every bench run in both simulators |
| `make model` | the two Murphi protocol models (outside CI) |
| `make power-sources` | the supply feed points that sign-off reads for IR drop |

Make `build/` a link to a folder of your own before a long run; CI starts from an empty tree.
The design's description, outlines and budgets are in `doc/spec.rst`, the ports, registers and
packets in `doc/interface.rst`, the chip team's notes in `doc/integration.rst`, the review
findings in `doc/design_review.rst`, the protocol models in `doc/protocol.rst`, and the runs in
`runs/`. Which tool runs each step is in `tools/README.rst`.
