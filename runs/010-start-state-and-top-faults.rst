Start states, the top's layout faults and a withdrawn partition fix
===================================================================

This record covers the work after record 009: why the gate-level simulation failed, three
faults of the routed top, the top's equivalence, and a partition change that was withdrawn.

Gate-level simulation from random start states
----------------------------------------------

Sign-off's gate simulation starts every register, the bench's own too, from three random
seeds and from all ones. In the partition's full run (record 008) every test failed on both
netlists from the first drain beats. The RTL does the same: the bench was built as sign-off
builds it (Verilator with ``--x-initial unique``) and run from seed 1, and it failed at 354 ns,
the first core edge, and again at 129.6 us with a flit whose header was the alignment word.
Two causes, both in the bench:

* the bench's own monitor state (receiver framing, drain word counts and flags) had no initial
  value, and the drain monitor judged beats while the core reset was still held, when the
  outputs hold whatever the registers started in;
* a port's transmit reset synchronizer starts deasserted from a random state, so for its first
  two cycles the port sent an alignment word; the bench's downstream receiver locked onto it
  before the reset and then framed every later word one off.

The bench now gives its state initial values, keeps its monitors quiet until the first core
reset is released, and restarts its receivers and drain monitors there. The design sends
nothing after its reset has acted, as the probe of port 1's transmit side showed (alignment word
at 128.1 us after the link opened, then idle words). Run on the RTL with the scratch build, every test
from seeds 1 to 3 and from all ones (48 runs): the earlier bench failed all 48, from 354 ns on;
with initial values and quiet monitors alone, 22 still failed (every test from seed 1 and from
all ones); with the receivers and drain monitors restarted as well, all 48 pass, and all 12
from zeros. In the simulator all 12 runs pass (``make sim-poppy``).

Three faults of the routed top
------------------------------

A full ``signoff run`` of the routed top of the CI run of 5626553 was started and stopped after
about an hour to free the machine. By then lock, size, design, bench (36 of 36), grid, coverage,
mutants and placement had passed, gatesim had failed from the random starts above, and rtl,
structure, equiv, crossings, power and ir had stopped because no netlist reader took the top's
netlist: the clock tree stage named each SRAM's new clock buffer after its output net. The
buffers are now named apart.

The router's report of that layout (3,787 violations) held two faults of the floorplan besides
the signal violations:

* 2,368 V6 cut spacing faults on the supplies, every 21.6 um along the M7 straps over the SRAM
  field: the SRAM grid put its own M6-M7 vias (1,185 of them) beside the core grid's. With the
  SRAM grid's M6-M7 connection taken out, the core grid's 5,018 vias stay and the grid check
  finds both supplies connected;
* 79 shorts, 54 spacing and 50 end-of-line faults on M5 at the north and south die edges, where
  231 pins sat over the M5 straps, which run to the edge. Each strap pair now has a pin-free
  interval of its width and 0.2 um each side, and no M5 pin of the new floorplan lies within
  50 nm of a strap.

The top's equivalence
---------------------

The routed top's proof ended with no answer (record 009) because the synthesis stages that guide
it name ``rse_port`` without defining it. With the reference's box declarations appended to
each stage, the routed top of the CI run was proved equal to its RTL (scan held off, the
partitions and SRAMs compared at their pins) in about a minute. ``make equiv`` now does this.

Hold in mode shift at the top
-----------------------------

The worst shift-mode hold misses of that layout (-58.0 ps at FF in a timing session on its
routed database) are scan hops with no cell between ``QN`` and ``SI``, between flops whose
``scan_clk`` arrivals differ by about 108 ps (366 and 474 ps), in port 3's pipeline and
``u_buf3``. The shift stage's repair added 2,019 and then 678 hold buffers, but around the
19,981 router violations of its first round it put 33,280 cells back as they were, and its
second round was undone for its violations, so the worst endpoints were never mended. Fewer
router violations are the way to this hold.

A partition fix withdrawn
-------------------------

To clear the partition's one slew miss (record 008), global route repaired slews to 10% under
their limits. The rebuilt partition met its targets in the flow (setup +15.88 ps at SS, hold
+10.06 ps at FF, no router violation, no wiring fault), and its LEF was unchanged. Its timing
views changed by fractions of a picosecond, the top's synthesis changed with them (423 of
456,000 netlist lines), and the top then went elsewhere:

.. list-table::
   :header-rows: 1

   * - Top run
     - Global placement WNS
     - Placement WNS
     - Clock tree
     - Global route
   * - CI run of 5626553
     - -374.0 ps
     - -24.1 ps
     - top registers at 719.6 ps, 613 buffers, 18 levels
     - no overflow
   * - the same inputs again, by hand
     - -374.0 ps
     - -24.1 ps
     - not run
     - not run
   * - current floorplan and grid, earlier synthesis
     - -403.4 ps
     - -23.0 ps
     - stopped
     - stopped
   * - current floorplan and grid, synthesis on the new views
     - -1,027.5 ps
     - -323.7 ps
     - top registers at 1,202.7 ps, 1,321 buffers, 31 levels, setup -463.7 ps
     - failed (GRT-0116), 316% near (86.6, 183.5) um over port 0's north edge

The flow repeats a run exactly, but the top's placement swings with small changes of its
inputs. In the poor runs both stages of port 3's drain pipeline sat at the die's east edge,
over 500 um (Manhattan) from ``u_buf3`` (in the good runs the second stage sat at the west end of the
region under the notch), and one drain path took about 40 buffers. The pins kept off the M5
straps were one such change: with the earlier synthesis and views they too gave -1,088.7 ps at
global placement. Both the slew margin and the pin intervals were withdrawn, so the partition is
again the layout of records 007 and 008, the floorplan that of the CI run, and the slew miss and
the M5 faults at the die edges stay listed. With the SRAM grid's vias and the SRAM clock buffers'
names mended, the top then gave -378.1 ps at global placement and -23.6 ps at placement.

Two regions for port 3's pipeline, the stage next to ``u_buf3`` in the west 100 um of the region
under the notch and the stage next to the partition over the rest, were tried by hand (not in
the flow):

.. list-table::
   :header-rows: 1

   * - Inputs
     - One region
     - Two regions
   * - synthesis on the new views, no pin intervals
     - -811.5 ps at global placement
     - -363.5 ps, then -30.4 ps at placement
   * - earlier synthesis and views, pin intervals
     - -1,088.7 ps
     - -457.8 ps
   * - earlier synthesis and views, no pin intervals (the committed flow)
     - -378.1 ps, -23.6 ps at placement, global route without overflow
     - -468.2 ps, -95.9 ps at placement, clock tree setup -174.8 ps; global route failed
       (GRT-0116, 16 gcell edges short, 145% above port 1)

The split kept the drain pipeline off the east edge in every run, but cost placement slack and
crowded the strip above the partitions in the one that counts, so it is not in the flow. A top
placement that holds against small changes of its inputs is open.
