cacomistle-rse specification
============================

cacomistle-rse is the ring reduce-scatter engine of a training accelerator's scale-up link
controller. It has four identical port partitions (``rse_port``, instances ``u_port0`` to
``u_port3`` from west to east) and a top level (``rse_top``). Each partition takes one ring's
upstream link, adds the local shard and the stored residual to every incoming element,
requantizes the sum to MXFP8 and sends it downstream on four transmit lanes. The top holds the
48 SRAMs, the fill and drain channels to the on-die network, the reset and test control, and the
wiring between them. The kit is ASAP7. Sign-off is at SS (0.63 V, 100 C) and FF, with TT for
power and IR drop.

The ports, registers, packets and the outcome of every collision are given in the Interface
specification. The protocol models have a chapter of their own, and the review findings are kept
in the Design review table.

Sizing
------

The sizing parameter is ``LANES``, the number of reduction lanes in a partition. It can be 8 or
16, because those are the values in the accepted range that divide both the 16-element staging
word and the 32-element block. The design is built with ``LANES`` = 16.

.. list-table:: Main parameters
   :header-rows: 1

   * - Name
     - Value
     - Where it is derived
   * - ``LANES``
     - 16
     - this section
   * - Elastic buffer depth
     - 8 words per lane, no write-side full check
     - Elastic buffer depth
   * - Receive queue ``C``
     - 12 flits, which is also the upstream credit count
     - Receive queue and credits
   * - Transmit buffer
     - 8 flits
     - Transmit buffer
   * - Staging prefetch queue
     - 16 words of 512 bits
     - Staging prefetch
   * - Drain credit pool
     - 30 words of 256 bits
     - Drain credits
   * - Alignment period
     - 63 flit slots (127 words)
     - Link framing

At 16 lanes a partition reduces 16 elements per core cycle, or 22.56 G elements/s, against the
link's 21.25 G elements/s. At 8 lanes it would run at half line rate behind the link credits.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic it clocks
   * - ``core_clk``
     - 709 ps (1.41 GHz)
     - chip PLL, top north edge
     - reduction, queues, buffers, interfaces
   * - ``rx_clk_0`` to ``rx_clk_3`` (top: ``pN_rx_clk_L``)
     - 1505 ps (664.06 MHz)
     - recovered per lane
     - one lane's capture and the write side of its elastic buffer
   * - ``tx_clk`` (top: ``pN_tx_clk``)
     - 1505 ps
     - transmit PLL
     - read side of the transmit buffer and the four transmit lanes
   * - ``scan_clk``
     - 10 ns
     - tester
     - every flop, in mode ``shift`` only

Every receive and transmit clock is asynchronous to ``core_clk`` and to the others. There are two
modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, and a clock
multiplexer (``rse_clock_mux``) at the root of every domain selects ``scan_clk``. There is no
capture mode.

Every reset is active low and is applied synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``core_rst_n`` enters the top on the north edge, is synchronized there by
two flops, and is pipelined by two more flops (and the port 3 pipeline stages) to the
partitions, which register it once more. ``pN_rx_rst_n`` (one pin for the four receive lanes) and
``pN_tx_rst_n`` pass through the top to their partition, which synchronizes each of them with one
two-flop chain for every domain that it clears. Until a reset has reached them, registers hold
their power-up state, so no output is defined before each reset has been applied once with its
clock running.

Every Gray-pointer FIFO (``rse_gray_fifo``) resets as one unit. Each side's reset is synchronized
into the other side, both pointers clear, and neither side takes a word until it has seen the
other side leave reset.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Seen by the rest of the design
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - all core logic: queues, counters, descriptors, the transmit credit count, the prefetch
       queue; the top's buffers. The record of the last transmitting flit (Link restart) is
       cleared only when ``tx_rst_n`` is asserted at the same time
     - every FIFO closes; both bits of ``rx_credit`` are 0; ``fill_ready`` and ``drain_valid``
       are 0; the transmit lanes restart the link (Link framing)
   * - ``rx_rst_n``
     - 32 ``rx_clk`` cycles
     - the four lanes, their elastic buffers, the deskew, the receive queue
     - both bits of ``rx_credit`` are 0 until the deskew has locked again; the active job ends
       with an error (Link restart)
   * - ``tx_rst_n``
     - 32 ``tx_clk`` cycles
     - the transmit side and the transmit buffer
     - the flits held in the buffer, a flit cut after its first word, and the flits that reach
       the buffer while it is closed are dropped and counted in ``TX_DROPPED``, and their slots
       are given back; the transmit credit count is 0 until the downstream has restarted
       (Transmit buffer); the transmit lanes restart the link (Link framing)

The minimum lengths cover the pipeline flush and two synchronizer stages each way. The core
pipeline is 19 stages, or 13.5 ns. A crossing into a 1505 ps domain and back takes at most
2 x (2 x 1505 + 500) ps, about 7 ns. So 64 core cycles (45.4 ns) clears the core with more than
16 cycles of the slowest clock (24.1 ns). A receive or transmit reset of 32 of its cycles
(48.2 ns) covers its own side and the two core cycles that carry it into the core.

No port accepts a transfer while the logic behind it is in reset. The fill channel shows
``fill_ready`` = 0, the configuration bus shows ``cfg_ready`` = 0, and a partition ignores
``stage_valid``, ``drain_credit`` and ``cfg_valid`` while its core is in reset.

Link restart
~~~~~~~~~~~~

A link restart is a receive reset, a core reset, or a failed alignment check while locked (a
lost lock). Each one empties the receive queue, so the upstream engine's credit count no longer
matches, and the credit return therefore carries a ready bit. ``rx_credit[1]`` is 1 while the
receive path and the core are out of reset and the deskew is locked.

At a lost lock the receive queue is emptied at once, with no credit toggle for the flits that it
held, and ``rx_credit[1]`` falls. It rises again once the deskew has locked again, when the queue
is empty. A receive or core reset clears both bits of ``rx_credit``, so bit 0 may change with no
flit leaving, and a flit that leaves the queue in the reset's first cycle returns no toggle. The
upstream engine ignores toggles while its synchronized ``tx_credit[1]`` is 0.

The upstream engine issues no flit that needs a transmit credit while its synchronized
``tx_credit[1]`` is 0, and reloads its credit count to ``C`` on the rising edge of that bit.
Flits that reach its transmit buffer while the bit is 0 are dropped and counted in
``TX_DROPPED``, and their slots and credits are given back, so no flit issued before the restart
can arrive after it. Without the drop, such a flit could arrive after the credits had been
reloaded, and C + 1 flits would then meet C queue entries. The flits already in the transmit
buffer drain within about 24 ns at line rate, after a pipeline flush of about 10.6 ns. The
minimum receive reset of 48 ns covers both. After a lost lock the receiver drops every word until
the next alignment word, which on a running link comes one period (191 ns) later.

A transmit or core reset of the upstream engine restarts the link too. Its transmitter sends a
whole alignment period of zero words (Link framing), so the downstream engine loses its lock.
The upstream engine's credit count stays at 0 until it has seen the downstream engine's ready
at 0 and rising again (Transmit buffer).

At a link restart the flits held in the receive queue are lost, and so are the flits on the link
until the receiver has locked again and the flits that the upstream engine drops at its transmit
buffer or at its own transmit or core reset. Only the upstream engine knows the last flit that it
sent, so after every rising edge of its synchronized ``tx_credit[1]`` its transmitter sends a
restart marker ahead of every later flit. The marker names the last transmitting flit that the
engine issued, whether it was sent or dropped: a flit of a first- or middle-hop job, or a remaining
flit of an errored middle-hop job. It takes no transmit credit, is not counted in ``FLITS_ISSUED`` or
``TX_DROPPED``, and holds a transmit buffer slot while it waits there. A marker that meets a closed
buffer or a downstream ready of 0 is not sent. The engine keeps the record of that flit through
any reset of one or two of its domains, and clears it only when its core, transmit and receive
resets are asserted together, as at power-on.

.. list-table:: Restart marker
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - type, 2
   * - [23:8]
     - job number of the last transmitting flit issued
   * - [39:24]
     - its flit index
   * - [40]
     - 1 when a flit is named, 0 when none has been issued since the record was cleared
   * - [111:80]
     - CRC-32 of the 608-bit payload whose bits [79:0] are those of the marker and whose other bits
       are zero
   * - all others
     - 0, so every set bit of a marker lies in lane 0

The receiver takes the marker out of its queue without a credit (Receive queue and credits). The
first marker after its own core reset names a flit of jobs that the port no longer holds, so the
receiver does not use it, nor a later marker that names the same flit before a flit has entered its
receive queue. The receiver corrects one bit error anywhere in a marker: each single error in
its bits [111:0] gives its code a syndrome of its own, and an error in another lane leaves the code
good. A marker hit by two or more bit errors fails its code and is dropped like a stray flit, and
the losses of that restart are then shown only by a later flit of a job that lost flits. The same
holds after a reset of every domain of the upstream engine, whose marker names no flit. The jobs
that lost flits end with an error (Sequence check and errors), and every other job goes on, however long its
upstream engine takes to send its flits. A reset of one or two domains (transmit, receive or core)
of one engine in a ring therefore needs no core reset elsewhere, and a ring of four engines finishes its
steps. Only the jobs that lost flits end with an error, at the engine that saw the loss, and the
engines downstream of it complete them with NaN in place of the lost flits.

Data flow of one port
---------------------

Flit format
~~~~~~~~~~~

A flit is 640 bits. Bit 0 is the least significant bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - type: 1 is a data flit and 2 a restart marker (Link restart); a flit of all zeros is an
       idle flit, which the receiver drops. The receiver tells the other kinds apart by all of a
       flit's bits (Receive queue and credits)
   * - [7:4]
     - 0
   * - [23:8]
     - job number
   * - [39:24]
     - flit index within the job, 0 for the first flit
   * - [79:40]
     - user header (40 bits, from the descriptor)
   * - [335:80]
     - block 0 elements, element *j* (E4M3) at [80 + 8\ *j* +: 8]
   * - [343:336]
     - block 0 scale (E8M0)
   * - [599:344]
     - block 1 elements, element *j* at [344 + 8\ *j* +: 8]
   * - [607:600]
     - block 1 scale
   * - [639:608]
     - CRC-32 of bits [607:0]

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF,
final inversion) of the 76 bytes *b*\ [*k*] = flit[8\ *k* + 7 : 8\ *k*], taken in order of *k*. The
CRC of an all-zero header and payload is 0xE038A199.

Link framing
~~~~~~~~~~~~

Each lane delivers one 80-bit word per ``rx_clk`` cycle. Lane *L* carries word 0 = flit[160\ *L* +: 80]
and then word 1 = flit[160\ *L* + 80 +: 80], and all four lanes carry the two words of one flit in
the same two word slots. A flit slot with nothing to send carries an idle flit of zeros.

The alignment word is 80'hC3C3_5A5A_A5A5_3C3C_0F0F. The transmitter sends it on all four lanes in
one word slot, then 63 flit slots (126 words), and repeats. Line rate with framing is therefore
64 x 63 elements every 127 words, or 21.08 G elements/s. While the transmit side is in reset or
its FIFO is closed, it sends zero words.

After a transmit or core reset, once the transmit buffer is open again, the transmitter sends
zero words for one whole alignment period (127 word slots), then its first alignment word, and
then the normal period. A locked downstream receiver therefore always meets a zero word at its
own alignment slot, fails its check and searches again. It never takes flits in the new framing
while it is locked to the old.

The receiver starts in search mode. It drops words on each lane until the lane's head is the
alignment word. When all four heads are alignment words it pops them together and locks. Locked,
it pops one word from every lane at once, and two pops make a flit. After 63 flit slots all four
heads must be alignment words, which are popped, and the period restarts. If they are not, the
receiver has lost its lock. It counts an alignment error, restarts the link (Link restart) and
returns to search mode. The four words that failed are dropped, because the leading lane
already holds the locked skew and would overrun its buffer while the other lanes wait for their
next alignment word. Every flit that is not all zeros enters the receive queue, which then keeps
only the data flits (Receive queue and credits).

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The pins are captured on the falling edge of ``rx_clk_L`` straight into the entry of the lane's
elastic buffer, and the write pointer advances on that edge. The core reads the four buffers in
lockstep, so the earliest lane holds the skew plus the words that arrive while the latest lane's
pointer reaches the core. That pointer takes at most 500 ps of flight, up to one core cycle of
phase and two synchronizer stages, 2627 ps in all, during which 1.75 more words arrive.

.. list-table:: Occupancy of the earliest lane
   :header-rows: 1

   * - Skew (words)
     - Skew words held
     - Words in the crossing
     - Word being written
     - Occupancy of 8
   * - 0
     - 0
     - 2
     - 1
     - 3
   * - 3
     - 3
     - 2
     - 1
     - 6
   * - 5
     - 5
     - 2
     - 1
     - 8

A write-side full check would see the read pointer only after it had crossed back, about three
receive cycles late, and would report 8 of 8 at three words of skew and drop a word. The buffer
is therefore 8 words deep with no full check. With no full check, no read pointer crosses back
into a lane's clock, so a port has six Gray pointer buses, not the ten first counted: the four
lanes' write pointers and the transmit buffer's write and read pointers. Skew beyond three
words is an alignment error. In simulation an assertion in the buffer fails when a word is
written over an unread entry, once both of the buffer's sides have left a reset.

Each lane compares its word with the alignment word in ``rx_clk`` as the word is captured, and
stores the one-bit result with the word in the buffer entry. The core reads the flag through the
head multiplexer, qualified by the lane's head being valid behind the synchronized write
pointer, and compares no buffer entry in ``core_clk``. The entries are read only by the
deskew's flit word registers and by the registers that the head's flag reaches.

In search mode a lane whose head is the alignment word waits for the others. The deskew counts
core cycles from the first such lane, and locks only if every lane's alignment word is there
within 8 cycles (5,672 ps, 3.77 words). At 9 cycles (6,381 ps, 4.24 words) the search times out,
the held alignment words are dropped and the search goes on, so no lane's buffer is overrun in
search. A skew of exactly four words lies in that band and can lock. If either lane's
synchronizer resolves a cycle late, the band widens to 3.30 to 4.71 words.

``ALIGN_ERRORS`` counts the failed alignment checks while locked and the search time-outs. A
time-out right after a failed check is not counted, because that check has already counted the
period.

Receive queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The receive queue takes every flit that is not all zeros and holds up to ``C`` flits. One core
cycle after a flit enters, its CRC is known and the flit is classified by its own bits, with lane
*L* holding bits [160\ *L* +: 160].

.. list-table:: Classes of a received flit
   :header-rows: 1

   * - Class
     - Test
     - Handling
   * - data flit
     - type 1, CRC passes
     - kept
   * - lost flit
     - type not 1, CRC passes once type 1 is put in its place
     - kept; its header is valid (Sequence check and errors)
   * - CRC-failed flit
     - type 1, CRC fails, set bits in more than one lane
     - kept; its header is not trusted (Sequence check and errors)
   * - damaged flit
     - type not 1, CRC fails also with type 1 in its place, set bits in more than one lane, not a
       restart marker
     - kept; its header is not trusted and it is never taken (Sequence check and errors)
   * - not a data flit
     - any other flit that is not all zeros, and a restart marker
     - taken out of the queue again with no credit toggle and no effect on any job

A data flit hit only in its type field is a lost flit, and one hit in its type field and elsewhere
is a damaged flit. A flit with set bits in more than one lane used a credit, so every such flit but
a marker is kept. A bit error in an idle slot leaves set bits in one lane, and so do the words of a
slot in which one lane has slipped by a word after an idle slot, and neither used a credit. A
restart marker has type 2, lies in lane 0 and carries in bits [111:80] the CRC of its first word
(Link restart). A flit in lane 0 whose code is good or has the syndrome of one bit error, and whose
type is then 2, is a marker, and so is one with type 2 and a good code whose other lanes hold set
bits. The marker, with that one error corrected, is handed to the issue logic. A flit that meets a full queue is dropped rather than
overwrite the head, which the credits prevent.

A credit returns upstream on ``rx_credit[0]``, which toggles once for every flit that leaves the
queue from its head, issued or discarded. The flits emptied at a link restart return no toggle.
``C`` is sized for the credit round trip at line rate, one flit every 3010 ps.

.. list-table:: Credit round trip
   :header-rows: 1

   * - Step
     - Time
   * - credit toggle through the upstream synchronizer and edge detect (3 cycles)
     - 2.1 ns
   * - upstream issue decision
     - 0.7 ns
   * - upstream pipeline from issue to the transmit buffer (15 cycles)
     - 10.6 ns
   * - transmit pointer crossing and load
     - 3.8 ns
   * - two words on the lanes
     - 3.0 ns
   * - outside the two engines (SerDes, channel, credit wires), allowed
     - 10.0 ns
   * - capture, elastic buffer and deskew
     - 3.5 ns
   * - queue, CRC and issue (3 cycles)
     - 2.1 ns
   * - total
     - 35.8 ns

The loop holds 35.8 / 3.01 = 11.9 flits, so ``C`` is 12. The outside round trip that the queue
covers is 10 ns. A longer outside loop lowers the link's throughput in proportion.

Issue
~~~~~

A flit issues once the resources of its hop are present. Once issued it never stalls, so the
path from the flit register to the transmit buffer is a fixed pipeline.

.. list-table:: Issue rule by hop
   :header-rows: 1

   * - Hop
     - Incoming flit
     - Staging words
     - Drain credits
     - Transmit credit and slot
     - Credit returned upstream
   * - first
     - none (the incoming operand is zero)
     - 4
     - 4
     - 1 and 1, and downstream ready
     - none
   * - middle
     - head of the receive queue
     - 4
     - 4
     - 1 and 1, and downstream ready
     - 1
   * - last
     - head of the receive queue
     - 4
     - 4
     - none (nothing is transmitted)
     - 1

Issue also needs ``CONTROL[0]`` = 1. A staging word that carries the first-word flag needs a
pending descriptor, which becomes active when that flit issues.

A first-hop job (one ring step) must originate at most ``C`` - 1 = 11 flits. Otherwise every
engine of a ring can originate at once, every receive queue fills, and each middle hop waits for
a downstream credit that only a waiting engine can return. With ``C`` - 1 flits a free entry
always remains somewhere in the ring. The rule is for software, and the port does not enforce it.
The protocol models show both cases.

Sequence check and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Before a middle or last hop issues, the head flit must be a data flit whose job number is the
active job's and whose flit index equals the number of flits of the job issued so far.

On a mismatch, ``SEQ_ERRORS`` counts once and the job ends with an error. The job's remaining
staging words are discarded up to the next first-word flag, and the partition emits one drain
word of zeros with ``drain_end`` = 1 and ``drain_error`` = 1. A middle-hop job then sends its
remaining flits downstream, from the index that failed to the last, each with the job's header,
both block scales 0xFF, elements 0x7F and a good CRC. These flits need a transmit credit, a slot
and downstream ready and nothing else, and ``FLITS_ISSUED`` does not count them. The downstream
engines take them as ordinary flits, so their jobs complete and carry NaN to the last hop. The
next job starts with the next pending descriptor once the last of these flits has issued.

The head flit that failed the check is discarded, with its credit returned, if it carries the
errored job's number. A head flit of another job stays at the head if its index is 0 or it names
the job of a pending descriptor behind the errored job, whose check then fails on it in turn. Any
other flit from the middle of a job is discarded.

A lost flit (Receive queue and credits) fails the check of the job that meets it as a good flit
of another index does, and the rules above apply to it by its header. It is never taken, and it
returns its credit when it leaves the queue.

A damaged flit fails the check of the middle- or last-hop job that meets it, whatever its header
reads, and is discarded with its credit returned as that job's expected flit. The errored job may
then still send flits from the next index, unless that was its last. Within the losses of a link
restart (below) a job ends without reading it, and it stays at the head for the job after them.

The port holds the numbers of the last two jobs that ended with an error and of the last job
completed from the receive queue. A head flit with a good CRC that names a held errored job is
discarded with its credit returned, at any hop and in any cycle. One that names the completed job
is discarded in the same way while a descriptor is pending. A flit that is exactly the one a job
waits for (the active job's next flit, or flit 0 of the next pending descriptor's job, with a good
CRC) is never discarded, so a job number may be used again at once. The numbers are released when
a flit with a good CRC that names none of them reaches the head. A first-hop issue, which reads no
flit, releases nothing.

An errored job may still send flits from the index after the last one seen of it, unless that was
its last index, it ended on a flit of a later job (flits arrive in order), or the restart losses
below reach its last flit. A lost flit that names a held errored job that may still send flits is
discarded as that job's flit.

A CRC-failed flit keeps its position, because its header cannot be trusted. While a held errored job
may still send flits, a CRC-failed or damaged flit at the head is discarded as that job's next flit, the older
job's first, unless its header names exactly the flit that a job waits for. Otherwise it is taken as
the expected index of the job that it meets. It issues, uses its staging words and drain credits
and returns its credit. Both of its incoming scales are replaced by 255, so its outgoing blocks
carry scale 0xFF and elements 0x7F and its residuals are 0x7FC0. The error so reaches the last
hop. ``CRC_ERRORS`` counts every CRC-failed flit that leaves the queue, taken or discarded, lost and
damaged flits included.

A job that is active at a link restart ends there with an error, in the same way, and may still
send flits from its next index until the restart marker settles it. The marker names the last flit
that the upstream engine sent or dropped before the restart, of job M with index *m*:

* If M is a held errored job, that job may still send flits only after index *m*, and the older held
  errored job, if M is the newer one, sends no more.
* If M is the completed job, no held errored job sends more.
* If M is any other job, no held errored job sends more. From then on, a middle- or last-hop job that
  comes to its check ends with an error without reading a flit, unless exactly its expected flit,
  with a good CRC, is at the head. This goes on up to and including job M, which may still send
  flits after index *m*, also when M's descriptor is written only after the marker has come.

A job comes to its check when it is active and its next flit is due, or when it is the next pending
job and its first staging word is in. A job that finds its expected flit at the head issues, and the
losses of the restart are then settled. No time limit applies: a job whose flits were not lost waits
for them as long as its upstream engine takes.

Stage table
~~~~~~~~~~~

The flit register is loaded on the core edge that pops word 1 of all four lanes. Its edge is
cycle 0.

.. list-table:: Stage table at ``LANES`` = 16
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - flit register (deskew)
   * - 1 to 2
     - receive queue entry and CRC check
   * - 3
     - issue register; ``rx_credit[0]`` toggles; group 0 enters the lanes
   * - 4 to 6
     - groups 1 to 3 enter the lanes
   * - 7 to 15
     - decode, two FP32 additions, block maximum, scale, requantization (the quantized group 3
       leaves at cycle 15 at the latest)
   * - 16 to 18
     - flit assembly, CRC-32 in two stages, transmit buffer write (cycle 18 at the latest)

The table totals at most 19 stages against the budget of 20 cycles from the flit register to the
transmit buffer. The residual path leaves the lanes later and goes to the drain output, which is
not on the link's latency path.

Latency as measured
~~~~~~~~~~~~~~~~~~~

The testbench measures latency at the pins and uses two fixed spans of the design.

* ``rx_credit[0]`` toggles exactly 3 core cycles after the flit register is loaded, for a flit
  that issues without waiting.
* The transmit side loads word 0 of a flit into the lane output registers on ``tx_clk`` edge
  *e* + 2, where *e* is the edge on which its first synchronizer stage captured the write pointer,
  or later if a flit slot is still being sent.

The receive latency is the number of core cycles from the first ``core_clk`` edge after the
falling ``rx_clk`` edge that captures the last lane's word 1, to the edge that toggles
``rx_credit[0]``, less 3. It therefore counts the second synchronizer stage and the read. The
span before the count starts (the falling-edge capture, 500 ps of pointer flight and up to one
core cycle of phase) is about 2.1 ns, or 3 cycles, which the simulation does not show. The
latency from the last word at the pins is the measured figure plus 3 cycles, and the credit
round trip above budgets it at 3.5 ns (capture, elastic buffer and deskew), or 5 core cycles,
against the requirement's 8.

The flit latency is the fixed depth from the flit register to the transmit buffer write. For
each flit that meets no contention, the testbench takes the last core edge before the ``tx_clk``
edge two before the one that shows word 0, less the flit register's edge. Each such figure is an
upper bound of the fixed depth, and the smallest over a run is reported. Its budget is 20 cycles.

Reduction
~~~~~~~~~

Element *e* of a flit, for *e* from 0 to 63, is element *e* mod 32 of block *e*/32. At any
``LANES``, staging word *k* and drain word *k* of a flit hold its elements 16\ *k* to
16\ *k* + 15. Staging word *k* (512 bits) holds the shard of element 16\ *k* + *i* at
[16\ *i* +: 16] and its residual at [256 + 16\ *i* +: 16]. Drain word *k* (256 bits) holds that
element's residual, or its result on the last hop, at [16\ *i* +: 16].

A flit is fed to the lanes in groups in consecutive cycles, and lane *l* of group *g* takes
element ``LANES`` x *g* + *l*. At 16 lanes there are four groups and group *k* is word *k*. At
8 lanes there are eight groups, and groups 2\ *k* and 2\ *k* + 1 share word *k*.

The numerics follow the OCP Microscaling Formats (MX) Specification v1.0 for E4M3 (bias 7, no
infinity, NaN = S.1111.111, largest normal 448, subnormals 0.mmm x 2^-6) and E8M0 (2^(e-127), and
255 is NaN). Every FP32 operation rounds to nearest even and flushes to zero: an input or result
below 2^-126 in magnitude becomes zero of the same sign. A subnormal BF16 operand is taken as
zero. NaN results are 0x7FC00000 (FP32) and 0x7FC0 (BF16).

For element *e* of a block with incoming scale *X*, shard *h* and residual *r*, a lane computes:

1. Decode. *x* = value(*e*) x 2^(*X* - 127) in FP32. *X* = 255 or a NaN element gives NaN. The
   value exceeds FP32 when the element's unbiased exponent plus *X* - 127 is 128 or more, and
   then *x* is an infinity of the element's sign. An element of 448 (1.75 x 2^8) overflows from
   *X* - 127 = 120 upward. A value below 2^-126 becomes zero. On the first hop *x* is +0.
2. Sum. *s* = fp32(fp32(*x* + *h*) + *r*). Infinity minus infinity is NaN.
3. Block maximum. *m* is the largest \|*s*\| over the block's 32 elements. If any *s* of the block is
   NaN or infinite the block is bad: its new scale is 0xFF, every element is 0x7F, and every
   residual (or result) is 0x7FC0.
4. Scale. If *m* is zero the scale is 0x00 and every element is a zero with the sign of its *s*.
   Otherwise *E* = floor(log2 *m*) - 8 and the new scale is clamp(*E* + 127, 0, 254).
5. Requantization. *v* = *s* x 2^-(scale - 127) exactly. The E4M3 step at \|*v*\| is
   2^(max(floor(log2 \|*v*\|), -6) - 3). With *t* = floor(\|*v*\| / step) and *f* the eight bits of the
   remainder just below the step, truncated, the magnitude rounds up to *t* + 1 when *f* plus the
   lane's random byte is 256 or more. A result above 448 saturates to 448. The sign is that of *s*.
6. Residual. *d* = value(*q*) x 2^(scale - 127) in FP32 with flush to zero, and the residual is
   bf16(fp32(*s* - *d*)), both rounded to nearest even. On the last hop the lane emits bf16(*s*)
   instead, and nothing is transmitted.

The new scale is known only when both groups of a block have been summed, so each lane holds its
sums until ``rse_block_scale`` returns the scale, registered and duplicated to every group of
lanes.

Stochastic rounding
~~~~~~~~~~~~~~~~~~~

Each lane has its own 32-bit Galois LFSR, shifting right with taps 0x80200003
(x^32 + x^22 + x^2 + x + 1). Each element that the lane requantizes takes bits [7:0] of the
current state as its random byte, and the state then steps once. The first element after seeding
therefore takes the seed's own byte. The state steps four times per flit at 16 lanes (block 0,
then block 1). When a job becomes active, lane *l* is seeded with seed XOR (0x9E3779B9 x
(*l* + 1)) mod 2^32, or with 1 if that is zero.

Transmit
~~~~~~~~

The transmit side assembles the new flit with a header from the active descriptor (type 1, job
number, flit index, user header) and a new CRC-32, and writes it into the transmit buffer, a Gray
FIFO of 8 flits from ``core_clk`` to ``tx_clk``. It sends each flit as two words on every lane,
and inserts alignment words and idle flits by the framing rules above.

Transmit buffer
~~~~~~~~~~~~~~~

A transmit slot is taken at issue and freed when the core sees the transmit side's read pointer
pass it. That loop is the pipeline from issue to the buffer (15 cycles, 10.6 ns), the write
pointer's crossing into ``tx_clk`` (3.5 ns), the pop (1.5 ns), the read pointer's crossing back
(1.9 ns) and the compare (0.7 ns), 18.2 ns in all, or 6.05 flit times. Eight slots keep line rate
with two slots of margin. With four, the port would carry one flit every 4.6 ns, 66% of line rate.

The transmit credit count is loaded to ``C`` on the rising edge of the synchronized
``tx_credit[1]``, grows by one on each toggle of the synchronized ``tx_credit[0]`` while
``tx_credit[1]`` is 1, and shrinks by one at each issue that transmits. A flit dropped at the
transmit buffer gives back its slot and its credit.

A core reset, and a transmit reset (seen in the core when the transmit buffer closes), clear the
count to 0. No flit that needs a transmit credit then issues until the synchronized
``tx_credit[1]`` has been seen at 0 and rises again, and only that rise loads the count to ``C``.
Credits given back for flits dropped or flushed in the meantime are not counted. A transmit
reset therefore stalls every transmitting issue (first and middle hops) until the downstream
engine has restarted, while last-hop issue goes on.

Staging prefetch
~~~~~~~~~~~~~~~~

``stage_req`` asks the top for the next 512-bit staging word, which returns in order on
``stage_valid``, ``stage_first`` and ``stage_data``. The prefetch queue holds words that are
requested or held, at most 16. The east port's round trip sets the depth.

.. list-table:: Staging round trip of ``u_port3``
   :header-rows: 1

   * - Step
     - Cycles
   * - request register in the partition
     - 1
   * - two pipeline stages under the notch
     - 2
   * - buffer input register
     - 1
   * - SRAM read (address register to data)
     - 1
   * - buffer output register
     - 1
   * - two pipeline stages under the notch
     - 2
   * - partition input register and queue write
     - 2
   * - total
     - 10

A word requested at cycle 0 can be used by issue at cycle 8 (request register, the top's input
register, the read, two SRAM cycles, ``stage_valid``, the partition's input register and the
count), and a popped slot is back two cycles later. Word *k* of a flit therefore holds its slot
for 10 + *k* cycles, 14 + *k* at port 3, or 11.5 and 15.5 on average. At 0.934 words a cycle that
is 10.7 and 14.5 words, so 16 words keep line rate at every port and keep the SRAM wires off the
flit's latency path.

Drain credits
~~~~~~~~~~~~~

Residuals, or results on the last hop, leave the partition as 256-bit words on ``drain_valid``
and ``drain_data``, one word per group. A partition sends a word only while it holds a drain
credit, and issue reserves 4 credits for each flit. The top grants a credit by a one-cycle pulse
on ``drain_credit`` only against a free, unreserved word slot in a drain set that the reduction
side owns, or in the other set once it is free.

.. list-table:: Drain credit loop of word *k* of a flit
   :header-rows: 1

   * - Step
     - Cycles
   * - grant, ``drain_credit`` register, partition input register, credit counter
     - 3
   * - issue and the feed of group *k*
     - 1 + *k*
   * - residual latency of the lanes
     - 16
   * - ``drain_valid`` register and the top's input register, slot count
     - 3
   * - total for word *k*
     - 23 + *k*

The loop averages 24.5 cycles, and about 1.5 more are spent waiting for a flit's fourth credit,
so about 26 cycles. Port 3's two pipeline stages each way make it about 30. At 0.934 words a
cycle (line rate with alignment words) the pool must hold 0.934 x 26 = 24.3 credits at ports 0
to 2 and 28 at port 3. The pool is 30 credits, which lets port 3 catch up after a stall.

The two drain sets set a floor of their own. The next set is free about 258 cycles after the
previous hand-over (a header and 256 reads), and its first word can arrive one credit loop
later. Every 256 words therefore take at least about 283 cycles at ports 0 to 2 and 287 at port
3, against 274 at line rate. The workload run measures this loss (see the run records).

A drain set passes to the drain channel when it holds 256 words or when its last word has
``drain_end``, and never closes in the middle of a job for any other reason. Every ``DRAIN``
packet therefore holds 256 words or ends with a job's last word, and the words leave in order.

Configuration and descriptors
-----------------------------

A register bus from the top's buffer reaches each partition. It carries job descriptors and
reads the status and error counters. Configuration arrives as packets on the fill channel.

A descriptor holds the job number, the length in flits, the hop (first, middle or last), the
rounding seed and the 40-bit user header. A write to the descriptor register pushes it into a
queue of at most four pending descriptors. A descriptor is bound to the staging set that holds
its job's first word, because that word carries the first-word flag, and it becomes active when
that job's first flit issues. A descriptor that arrives while the previous job still runs
therefore changes nothing until its own first flit. The fill channel needs at most 16 beats per
256-word set for packet headers and descriptors, since 256 words must arrive in 272 core cycles
at line rate.

A write to ``CONTROL`` takes effect on the next cycle, for both of its bits. Bit 1 clears
``CRC_ERRORS``, ``ALIGN_ERRORS``, ``SEQ_ERRORS`` and ``TX_DROPPED`` then, so a read taken in the
cycle after the write returns 0 unless a new event has been counted in between.

A ``DESCRIPTOR`` write offered while four descriptors are pending is held, with ``cfg_ready`` at
0, until a job starts and pops a descriptor, and is then taken. No descriptor is lost or
overwritten, and each job runs with its own. Reads and ``CONTROL`` writes are taken while four
are pending. ``cfg_ready`` is a register whose next value is decided from the access at the
pins, so a held access is taken at its first offer once it can be, whatever the pattern of
offers. At the top the configuration beats arrive in order on the fill channel, so a held
``DESCRIPTOR`` write holds back every beat behind it.

With issue disabled (``CONTROL[0]`` = 0) no staging set is read and no job starts. A
``DESCRIPTOR`` write with four pending, or a third ``STAGE`` packet, then waits until a core reset
and holds back every beat behind it, the enabling ``CONTROL`` write included. You must therefore
enable issue before you write a fifth descriptor or a third ``STAGE`` packet.

Floorplan
---------

Partition
~~~~~~~~~

The plan put the partition at 70,000 cells of about 0.155 um2, grown 15% by scan, the clock tree
and repair, at 66% utilization and an aspect ratio of 1.2, or 151 x 126 um. The first synthesis
at 16 lanes gave about 120,000 cells and 20,300 um2, because each lane takes about 3,400 cells
and ASAP7's scan flops have only an inverted output. Scan, repair, the clock trees and hold
repair then grew the area by 28% on the first routed partition. The outline is therefore sized
from the synthesized area, 20,399 x 1.29 / 0.66 = 39,870 um2 at 1.2:1, or 221 x 185 um, and the
routed partition uses 64.5% of it. Eight lanes would save about 27,000 cells but lengthen the stage table
to 25 cycles (eight groups, the last 7 cycles behind, and a quantized latency of 13), past the
budget of 20, so the partition keeps 16 lanes. The run records keep each step.

The south edge carries the link pins, the receive lanes west and the transmit lanes east, with
each lane's clock pin in the middle of its data pins. Each receive lane's capture, elastic
buffer and both synchronizer banks sit in a small region beside its pins, so every Gray bus stays
within a few tens of um. The north edge carries the staging, drain, configuration, clock, reset
and scan pins. The prefetch queue and drain output sit under the north pins, the reduction lanes
fill the middle in two rows around ``rse_block_scale``, and the flit assembly and transmit buffer
sit in the south-east above the transmit pins. Signal pins are on M5 (north and south) and M4
(east and west), and the supply pins on M6. The partition routes on M1 to M6.

Top
~~~

The top is an L-shape with a 1.8:1 bounding box. The link management microcontroller holds the
north-east notch, 35% of the width and 45% of the height. The four partitions sit in a row along
the south edge with 10 um channels, ``u_port0`` flush with the west edge and ``u_port3`` under
the notch, so the partition row sets the width. With the measured partition of 221 um the box is
935.6 x 519.8 um and the notch 327.5 x 233.8 um, where the plan had 712 x 395 um. The SRAM field
lies west of the notch above the partitions, about 524 um wide and 170 um tall. It has four port
groups from west to east in port order, each of two rows of six upright SRAMs (16.72 x 84 um,
1,404 um2) in mirrored pairs whose pin edges face an 8 um pin channel. The plan's 4 um channel
left global routing 619 tracks short at the field's south edge, where the buffers' SRAM-side
registers and their wires gather. The channels between the partitions hold no rows, since cells
placed there had no way out over the partitions, and the field stands 11.88 um above the
partition row, the only horizontal route across the partitions below M7.

Port 3's group sits at the east end, against the notch. Its 768 bits of staging and drain traffic
run to ``u_port3`` through two pipeline stages each way, placed in the free area under the notch.
The fill and drain pins are on the north edge west of the notch, each port's above its own group,
and the buffer's interface registers sit in the strip between those pins and the field (about
148 um at the corrected size). ``core_clk`` enters at the
middle of that edge. Every top channel is at most 12 um wide. The top routes on M1 to M7 and
crosses the partitions on M7 only.

Clock trees
-----------

``core_clk`` has at most 650 ps of insertion delay to every register and SRAM clock pin, both
levels together, with at most 60 ps of skew inside a partition and 120 ps across levels. The plan
is about 300 ps at the top to the four partition clock pins, balanced against the partition's own
tree of about 250 ps, with the SRAMs on the register tree rather than on a macro tree. Each
receive lane and the transmit domain has its own small tree from its partition pin, at most
380 ps with 60 ps of skew. Clock wires use M4 to M6 in the partition (M4 to M7 at the top), and
the tree builder puts a non-default rule on the upper levels.

Each tree starts at its root clock mux, which is not copied. Copies of a mux split ``scan_clk``
over nets that the flow buffers as data, and left up to 250 ps between their branches in mode
shift. At the top, ``scan_clk`` reaches the four partitions' ``scan_clk`` pins and the top's own
clock mux through a copy of ``core_clk``'s branches to those pins, each copied buffer of the same
cell beside its original, and delay buffers even out what the copy leaves, so that in mode shift
each partition's registers follow the top's as they do in mode func. The partitions' timing
views are of mode func, where their ``scan_clk`` pins reach no register, so the flow holds these
nets from repair. In the routed partition the clock tree stage measured ``core_clk`` at 320 to 337 ps from
the pin with 17 ps of skew, the receive trees at 155 to 183 ps and the transmit tree at 122 to
126 ps, each with under 7 ps of skew (estimated wires, SS). ``make reports`` measures the routed
trees at SS and FF, flat across both levels.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Uncertainty
     - setup 25 ps on ``core_clk`` and 40 ps on the receive and transmit clocks; hold 8 ps
   * - Derates
     - 5% early and late on cells and nets; 10% on the SRAM, whose Liberty is a single view
   * - Receive data
     - changes 80 to 600 ps after ``rx_clk`` at the pin; captured on the falling edge
   * - Transmit data
     - 680 ps output delay to ``tx_clk`` at the pin, 40 ps hold
   * - Fill and drain
     - 300 ps input and 320 ps output delay to ``core_clk``, from the mean clock arrival
   * - Partition core ports
     - 350 ps input and output delay inside the partition, from the mean clock arrival
   * - Gray buses
     - at most 500 ps from launch to the first synchronizer, at most 100 ps spread per bus, at SS
       and FF
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of 500 ps with ``set_false_path -hold``
   * - Core stage logic
     - about 480 ps inside a partition, about 380 ps on a path between levels
   * - Threshold voltage
     - LVT and RVT by default, SLVT at most 25% of cells

The partition's core port budgets follow from the top's. A path between levels has a register on
both sides and no logic at the boundary. The period of 709 ps, less 25 ps of uncertainty, 120 ps
of skew across levels and about 90 ps of clock-to-output and setup, leaves about 470 ps of wire,
so each side may take a 350 ps external delay for its own half and stay within budget.

Receive data is captured on the falling edge. With 150 ps of receive tree insertion, the setup
slack is about 210 ps and the hold slack about 670 ps.

Power, test and flow
--------------------

The partition grid has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds
M7 straps over the partitions, joins each SRAM's M4 supply pins with M5 straps, and takes its
supply pins on M7. Static IR drop is at most 3% per rail in total, shared out as 1% inside a
partition and 2% at the top, with 5 mW per SRAM.

Every flop is a scan flop, stitched by location into chains that stay in one clock domain,
falling-edge flops first in their chain. A synchronizer's second stage follows its first stage at
once in the chain, for bussed first stages (``stage1[n]``) and one-bit ones (``stage1``) alike,
so no chain ends on a first stage and a first stage feeds no other flop.

.. list-table:: Scan chains of a partition
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0 to 2
     - ``core_clk``
     - 12,757, 12,757 and 12,756
   * - 3 to 6
     - ``rx_clk_0`` to ``rx_clk_3`` (660 falling-edge capture flops first)
     - 662 each
   * - 7
     - ``tx_clk``
     - 351

The top has 34 scan inputs and outputs. Chain 8\ *N* + *k* is chain *k* of ``u_portN``, and
chains 32 and 33 are the top's own, 11,414 flops each. The longest chain is 12,757 flops, so
one load or unload takes 127.6 us at the 10 ns scan clock. The floorplan and scan check holds
the chain count and the longest chain, and ``make scan-sim`` shifts a pattern through every
chain of each level's routed netlist.

Static IR drop is judged with the supply fed where it really enters. The chip's bumps feed the
top's M7 straps, each rail's bumps on a 50 um grid with VSS half a pitch east of VDD. The top's
M7 straps feed a partition where they cross its M6 straps, through the M6 to M7 vias of the top's
grid. ``make power-sources`` writes both sets of feed points for sign-off.
