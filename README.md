# cacomistle-rse

cacomistle-rse is the ring reduce-scatter engine of a scale-up link controller, built in ASAP7
for 1.41 GHz at SS (0.63 V, 100 C). Four port partitions (`rse_port`, placed four times) each
take one ring's upstream link of four 80-bit lanes, add the local BF16 shard and the stored
residual to every incoming MXFP8 element in FP32, requantize with stochastic rounding and send
the result downstream. The top (`rse_top`) holds the 48 SRAMs, the fill and drain channels and
the test control. The specification is in `doc/`, starting with `doc/spec.rst`.

![Placed partition, cells coloured by unit](doc/rse_port_placed.png)

The picture is the placed partition (216.1 x 180.6 um), drawn by `scripts/placement_picture.py`
from `build/rse_port/place.def`: receive lanes (dark blue) along the south-west edge beside
their pins, the receive queue and deskew (light blue) above them, the sixteen reduction lanes
(red) across the middle, the transmit side (orange) in the south-east above its pins, the staging
prefetch queue (green) under the north pins, and issue and configuration (purple). The north-east
corner is still empty. The top's placement, drawn the same way from the CI flow's
`build/rse_top/place.def`, is `doc/rse_top_placed.png`: the four partitions (light blue) along
the south edge, the 48 SRAMs (yellow) in mirrored pairs west of the notch, the buffers' logic
(green and grey) in the strip above them, and port 3's pipeline (orange) under the notch.

## Status

The design is **not signed off**: no run of `signoff` has given SIGNOFF PASS at any level. Both
levels are placed at full size. Clock trees, routing, GDS, the hand-off views and a full sign-off
run have not been done, so the targets of those stages have no figure yet. Every open item stands
in `signoff/pending`.

Closed so far, in the CI run of commit 2004c8c (the flow figures below come from that run, the
bench figures from the same commit's bench):

* sign-off of the sources and the bench (`--only lock,design,bench,mutants`) at both levels,
  with all twelve bench runs passing and the mutant bars met (the top: 26 of 30 and 18 of 20);
* the floorplan and scan check on both placed levels;
* the equivalence of both placed netlists with the RTL, scan held off;
* the early sign-off (constraints and taps) of the partition, and of the top with one listed item
  (the partition has no shift-mode timing view yet);
* both Murphi protocol models (`make model`, outside CI) and the four-state run after reset.

Open: the top's placed timing and routability, the throughput goal at port 3, the cell count
against the plan, and everything from the clock tree on.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup slack at placement, SS, 709 ps | no worse than -35 ps | +8.67 ps | CI flow, record 003 |
| Top setup slack at placement, SS, 709 ps | no worse than -35 ps | -421.8 ps (-258 to -730 from run to run), **open** | CI flow, records 003 and 004 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s), **open** | bench `test=workload`, record 002 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles | bench `test=skew`, `test=numerics` |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` |
| Utilization | 66% partition, 62% top | 63.0%, 61.1% of the L | floorplan check in CI |
| Channels | at most 12 um | 10.15 um | floorplan check in CI |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis settings |
| Cells | about 70,000 per partition, 25,000 at the top | 120,532 and about 70,000, **over** | CI flow, record 003 |
| `core_clk` insertion and skew | 650 ps, 60 ps, 120 ps across levels | not measured (no clock tree yet) | |
| Receive and transmit clock trees | 380 ps, 60 ps | not measured | |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | bounded at 500 ps by the SDC; report not built; six buses per port, not ten (the lane buffers have no write-side full check, so no read pointer crosses back) | |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured | |
| Routing layers | M1 to M6 partition, M1 to M7 top | held by the floorplan check; no routing yet | |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys and Verilator, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | model tests, sign-off of the sources, bench and mutants at both levels, the flow through placement, floorplan and scan check, slack gate, equivalence of the placed netlists, early sign-off (about 62 minutes on 4 threads a tool) |
| `make port-place`, `make top-place` | the flow of one level through placement |
| `make sim` | every bench run in both simulators |
| `make model` | the two Murphi protocol models (outside CI) |

Make `build/` a link to a folder of your own before a long run; CI starts from an empty tree.
The design's description, outlines and budgets are in `doc/spec.rst`, the ports, registers and
packets in `doc/interface.rst`, the chip team's notes in `doc/integration.rst`, the review
findings in `doc/design_review.rst`, the protocol models in `doc/protocol.rst`, and the runs in
`runs/`. Which tool runs each step is in `tools/README.rst`.
