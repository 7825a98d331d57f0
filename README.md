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
and grey) in the strip above them, and port 3's pipeline (orange) under the notch.

## Status

The design is **not signed off**: only SIGNOFF PASS from the sign-off command `signoff` signs a
level off, and no run has given it at any level. Both levels are routed at full size to GDS.
The partition's figures come from its layout of records 007 and 008, which CI builds unchanged.
The top's come from commit 7ac4c48 (record 013): the CI layout's placement, with the later
stages run again once the clock tree stage gave `scan_clk` a tree of its own. Record 014 built
both levels again from their sources on a new machine and reproduced that top placement to the
last digit; its two trials, a partition with its clock mux select inverters beside their muxes
and a top with `scan_mode` buffered and the top's scan hops repaired for hold before routing,
were taken back (the first swung the top's placement into a failed global route, the second
brought 4,809 router violations), so no figure below comes from them. Sources are named in each
row; the run records are in `runs/`. Every open item stands in `signoff/pending`.

Closed:

* the routed partition: no router violation and no wiring fault, setup and hold met in the flow
  at SS and FF on extracted parasitics; in its sign-off runs all 30 slack items in both modes at
  SS, TT and FF, and drc, lvs, grid, ir, power, routing, equivalence, rtl, structure, crossings,
  gatesim, bench, coverage and mutants pass (records 008 and 012), and its timing audit, clocks,
  sdc, constrained and exceptions, in both modes (record 014);
* the gate-level runs of both levels: the bench passes on each level's synthesized and final
  netlists from three random starts and from all ones (sign-off gatesim, records 012 and 013),
  now that the top bench ignores drain beats until the core reset has acted;
* sign-off of the sources, the bench, its coverage and the mutants at both levels, in the CI run
  of record 012;
* the routed top in sign-off: lock, size, structure, equivalence, rtl and crossings (record 012),
  placement, macros, grid, power, gatesim, parasitics and corners (record 013); CI proves the routed top equal to its
  RTL;
* the Gray-bus report on the final files of both levels, the floorplan and scan check on both
  placed levels, and the layout figures of both routed levels;
* both Murphi protocol models (`make model`, outside CI) and the four-state run after reset.

Open: the top's setup at SS (-306.77 ps; sign-off -304.35 ps); its hold, which sign-off misses by
0.7 ps at one input in mode func and by 57.5 ps on the top's own scan paths in mode shift, and which flat timing across both
levels misses by up to 171.55 ps at SS in mode shift (1,956.5 ps before `scan_clk` got its own tree at the top),
since inside the partition `scan_clk` has no tree from its pin to the root muxes; `core_clk` at
746.1 ps against 650 ps with 152.9 ps of skew across the levels at SS; the top's static IR drop
(13.4% on VDD and 11.4% on VSS against 2%), which a tighter grid tried in record 013 did not
cure; 77 pins of the top over their slew limits, worst the partitions' `scan_mode` pins at
up to 4.8 ns, since one buffer drives that net across the die; the top's 464 router violations and the 96 shorts that lvs traces from them; a top
placement that holds against small changes of its inputs (record 010); the partition's one pin
0.4 ps over its slew limit (record 013 gives its cause, record 014 a fix that the top's placement did not take); the partition's run record, since no
full run with `--record` has ended (record 014's was stopped by the machine's memory); the top's timing audit, which sign-off cannot finish in useful time at 5,767 ports (a
'tool:' row, measured again in records 013 and 014, where the partition's audit alone took about
2 h a mode: the early run and the own flat timing and clock reports stand in); the top's drc and its routing check, not run to the end; the throughput goal
at port 3; the cell count against the plan; and the partition's timing view in mode shift at the
top.

RTL freeze is declared at commit 38f5973, the last change to `rtl/`: from here an RTL change
needs a reason from a report, a review or a failing test (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass | full sign-off runs of the partition, records 008 and 012 |
| Partition router violations, wiring faults | none | 0 and 0 | partition final stage, record 007 |
| Partition slew, capacitance, fanout | Liberty's limits | one pin 0.4 ps over (320.4 ps, the core clock mux's select input), **open** | full sign-off of the partition, record 008; cause in record 013; a fix in record 014 that the top could not take |
| Top setup slack at SS, 709 ps | met | -306.77 ps (TNS -37.9 ns) in the flow and in flat timing of both levels, -304.35 ps in sign-off (669 endpoints), **open** | final stage, `make reports` and sign-off slack, record 013 |
| Top hold slack | met | mode func: +2.53 ps in the flow, +2.14 ps at FF and +12.43 ps at SS in flat timing; mode shift: -171.55 ps at SS and -72.24 ps at FF in flat timing; sign-off: -0.7 ps at one endpoint (func, FF) and -57.5 ps (shift, SS), **open** | final stage, `make reports` and sign-off slack, record 013 |
| Top slew, capacitance, fanout | Liberty's limits | 77 pins over at SS (44 at FF), worst the partitions' `scan_mode` pins at 4.77 ns against 0.32 ns; capacitance met, **open** | sign-off electrical, record 013 |
| Top router violations | none | 464 after the supply patch, 3 of them beside a supply; 0 wiring faults, **open** | top final stage, record 013 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s), **open** | bench `test=workload`, record 002 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles | bench `test=skew`, `test=numerics` (RTL) |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` (RTL) |
| Utilization | 66% partition, 62% top | 64.5% partition, 61.5% of the L at the top (both routed) | `make reports` (layout figures), record 013 |
| Channels | at most 12 um | 11.88 um (between `u_port0` and the SRAM field), 98 channels | `make reports` (layout figures), record 013 |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | `make reports` (layout figures), record 013 |
| Cells | about 70,000 per partition, 25,000 at the top | 120,532 and 69,686 synthesized, **over** | synthesis, record 003 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | at SS 746.1 ps to every register and SRAM clock pin of both levels and 152.9 ps across levels, **open**; 23.1 ps in each partition; at FF 455.2 ps and 86.8 ps | `make reports` (clock trees), record 013 |
| Receive and transmit clock trees | 380 ps, 60 ps | 157.9 to 193.9 ps from the partition pin at SS, at most 9.0 ps of skew | `make reports` (clock trees), record 013 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 218.6 ps per bit and 48.6 ps spread at SS, 98.3 ps and 20.3 ps at FF, on the final files of both levels; six buses per port, not ten (the lane buffers have no write-side full check, so no read pointer crosses back) | `make reports` (Gray buses), record 013 |
| Static IR drop | 1% partition, 2% top | partition within its 1% (sign-off ir passes); top 13.39% on VDD (93.8 mV) and 11.36% on VSS (79.5 mV), **open** | sign-off ir, records 008 and 013 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the partition, M1 to M7 at the top | `make reports` (layout figures), record 013 |
| Line and branch coverage | 90% each | 100% and 99.6% (461 of 463 branches) | sign-off coverage check |
| Scan chains | one domain each, falling-edge first | 8 in the partition (longest 12,749), 34 at the top (own two of 11,542); every chain shifts in simulation | floorplan and scan check, `make scan-sim` |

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
