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
The partition's figures come from its full sign-off run of record 008 and the run of record 011
on the same layout (commit 6045635, which the later commits leave unchanged; that run had not
ended, waiting on its timing audit); the top's flow figures from the CI run of commit 5626553
(record 009), whose flow the top has again from commit cbf7add on; the others from the runs
named in each row. The run records are in `runs/`. Every open item stands in `signoff/pending`.

Closed:

* the routed partition: no router violation and no wiring fault, setup and hold met in the flow
  at SS and FF on extracted parasitics, and in its sign-off runs all 30 slack items in both
  modes at SS, TT and FF, with drc, lvs, grid, ir, power, routing, equivalence, structure,
  crossings, bench, coverage and mutants passing (record 008; the unfinished run of record 011
  passed slack, lvs, grid, equivalence, structure, crossings, bench and coverage again);
* the cause of the gate-level failures: the bench kept state without initial values and judged
  outputs before the first reset had acted, which failed every netlist and the RTL alike (record
  010); it now starts from a known state, all 12 tests pass on the RTL from three random seeds
  and from all ones, and the 46 gate-level runs of record 011 pass (no verdict yet: that run had
  not ended);
* sign-off of the sources, the bench, its coverage and the mutants at both levels (the top's in
  its own run of record 011), with all bench runs passing;
* the equivalence of the routed partition with the RTL, and of the routed top of the CI run
  with its RTL once the partition's box is declared in the synthesis stages (record 010);
* the floorplan and scan check on both placed levels, and the layout figures of the routed
  partition (64.5% utilization, no SLVT cells, M1 to M6);
* both Murphi protocol models (`make model`, outside CI) and the four-state run after reset.

Open: the partition's one pin 0.4 ps over its slew limit (a fix swung the top's placement and
was withdrawn, record 010); the partition's timing audit (clocks, sdc, constrained,
exceptions), its gate-level verdict and its run record, which wait on a run that ends; the top's
netlist, which sign-off can't read while each SRAM clock buffer bears its net's name, and its
SRAM grid's V6 faults (both mended in record 011 and withdrawn for the ECO's wiring faults); the
top's timing (setup, the `core_clk` insertion delay, hold in mode
shift), its router violations, and a top placement that holds against small changes of its
inputs (record 010); the throughput goal at port 3; the cell count against the plan; the
partition's timing view in mode shift at the top; and a full sign-off run of the routed top (record 011).

RTL freeze is declared at commit 38f5973, the last change to `rtl/`: from here an RTL change
needs a reason from a report, a review or a failing test (run table, `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition setup and hold, SS to FF, both modes | met | all 30 slack items pass | full sign-off of the partition, records 008 and 011 |
| Partition router violations, wiring faults | none | 0 and 0 | partition final stage, record 007 |
| Partition slew, capacitance, fanout | Liberty's limits | one pin 0.4 ps over (320.4 ps, the core clock mux's scan_clk input), **open** | full sign-off of the partition, record 008 |
| Top setup slack at SS, 709 ps | met | -208.2 ps (TNS -43.7 ns), **open** | routed top of the CI run of 5626553, flow extraction, record 009 |
| Top hold slack at FF | met | +4.72 ps in mode func; -63.5 ps in mode shift, **open** | routed top of the CI run of 5626553, flow extraction, record 009 |
| Top router violations | none | 3,787 (most of them shorts on M6); 0 wiring faults, **open** | routed top of the CI run of 5626553, flow extraction, record 009 |
| Throughput, lowest port, against 21.25 G elements/s | at least 0.98 | 0.971 (20.63 G elements/s), **open** | bench `test=workload`, record 002 |
| Receive latency, pins to flit register | at most 8 cycles | 2 cycles | bench `test=skew`, `test=numerics` (RTL) |
| Flit latency, flit register to transmit buffer | at most 20 cycles | 19 cycles (upper bound) | bench `test=skew`, `test=numerics` (RTL) |
| Utilization | 66% partition, 62% top | 64.5% partition (routed), 61.1% of the L (placed top) | layout figures, floorplan check |
| Channels | at most 12 um | 11.88 um (field to partition row), 10.08 um between partitions | floorplan check |
| SLVT share | at most 25% of cells | 0% at both levels (LVT and RVT only) | layout figures |
| Cells | about 70,000 per partition, 25,000 at the top | 120,532 and 69,686 synthesized, **over** | synthesis, record 003 |
| `core_clk` insertion and skew | 650 ps, 60 ps in a partition, 120 ps across levels | partition tree 320 to 337 ps with 17 ps of skew; top 401 to 757 ps at the top's registers at the clock tree stage (356 ps spread), **open** | clock tree stages, records 007 and 009 |
| Receive and transmit clock trees | 380 ps, 60 ps | 155 to 183 ps and 122 to 126 ps, under 7 ps of skew | partition clock tree stage, record 007 |
| Gray buses, launch to first synchronizer | 500 ps per bit, 100 ps spread | at most 173.3 ps per bit and 52.6 ps spread at SS, 78.6 ps and 23.2 ps at FF (first routed partition with a placed top); not yet rerun on the final files; six buses per port, not ten (the lane buffers have no write-side full check, so no read pointer crosses back) | `make gray-report`, record 007 |
| Static IR drop | 1% partition, 2% top | partition within its 1% (sign-off ir passes); top not measured | full sign-off of the partition, record 008 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M1 to M6 in the routed partition | layout figures |
| Line and branch coverage | 90% each | 100% and 99.6% (461 of 463 branches) | sign-off coverage check |
| Scan chains | one domain each, falling-edge first | 8 in the partition (longest 12,749), 34 at the top (own two of 11,542); every chain shifts in simulation | floorplan and scan check, `make scan-sim` |

## Using it

The test command, which CI runs, is `make ci`. It needs the machine's installed tools: the
sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Yosys, Verilator and KLayout, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | model tests; sign-off of the sources, bench, coverage and mutants at both levels, beside the flow of both levels to GDS with its slack, router and wiring gates, the floorplan and scan check, the equivalence of the routed netlists and the early sign-off of both placed levels (about 110 minutes, most of it the top's routing) |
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
