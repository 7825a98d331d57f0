Interface specification
=======================

This chapter gives what you see at the ports and registers of both levels, fully enough to
verify the block from its pins. Every core-clock port of a partition goes straight to or comes
straight from a register, with no logic at the boundary.

Top level (``rse_top``)
-----------------------

*N* is the port number, 0 to 3, and *L* the lane number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 709 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low, synchronized in the top
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - north
     - test clock and mode controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34 each
     - ``scan_clk``
     - north
     - chain 8\ *N* + *k* is chain *k* of ``u_portN``; chains 32 and 33 are the top's
   * - ``pN_rx_clk_L``
     - in
     - 1
     -
     - south
     - recovered clock of lane *L*, 1505 ps
   * - ``pN_rx_data_L``
     - in
     - 80
     - ``pN_rx_clk_L``
     - south
     - lane word, changing 80 to 600 ps after the rising edge at the pin
   * - ``pN_rx_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - receive path reset, active low
   * - ``pN_rx_credit``
     - out
     - 2
     - ``core_clk``
     - south
     - [0] toggles once per credit returned upstream; [1] receive path ready; both 0 in a
       receive or core reset
   * - ``pN_tx_clk``
     - in
     - 1
     -
     - south
     - transmit clock, 1505 ps
   * - ``pN_tx_data_L``
     - out
     - 80
     - ``pN_tx_clk``
     - south
     - lane word, 680 ps output delay, 40 ps hold
   * - ``pN_tx_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - transmit side reset, active low
   * - ``pN_tx_credit``
     - in
     - 2
     - asynchronous
     - south
     - from downstream: [0] credit toggle, [1] downstream ready
   * - ``pN_fill_valid``, ``pN_fill_data``
     - in
     - 1, 512
     - ``core_clk``
     - north
     - fill channel beat
   * - ``pN_fill_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - the beat is taken when valid and ready are both 1
   * - ``pN_drain_valid``, ``pN_drain_data``
     - out
     - 1, 256
     - ``core_clk``
     - north
     - drain channel beat
   * - ``pN_drain_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the beat is taken when valid and ready are both 1

The receive, transmit, credit and link reset pins pass straight through the top to the partition.
The two credit inputs are asynchronous and are synchronized inside the partition. A valid beat
on the fill or drain channel stays valid, with its data unchanged, until it is taken.

Partition (``rse_port``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous core reset from the top, active low
   * - ``rx_clk_0`` to ``rx_clk_3``
     - in
     - 1
     -
     - one per lane
   * - ``rx_data_0`` to ``rx_data_3``
     - in
     - 80
     - ``rx_clk_L``, falling edge
     - lane words
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - receive path reset
   * - ``rx_credit``
     - out
     - 2
     - ``core_clk``
     - [0] credit toggle, [1] ready; both 0 in a receive or core reset
   * - ``tx_clk``
     - in
     - 1
     -
     -
   * - ``tx_data_0`` to ``tx_data_3``
     - out
     - 80
     - ``tx_clk``
     - lane words
   * - ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - transmit side reset
   * - ``tx_credit``
     - in
     - 2
     - asynchronous
     - [0] credit toggle, [1] downstream ready
   * - ``stage_req``
     - out
     - 1
     - ``core_clk``
     - one pulse per staging word requested
   * - ``stage_valid``, ``stage_first``, ``stage_data``
     - in
     - 1, 1, 512
     - ``core_clk``
     - one staging word, returned in request order; ``stage_first`` marks a job's first word
   * - ``drain_valid``, ``drain_end``, ``drain_error``, ``drain_data``
     - out
     - 1, 1, 1, 256
     - ``core_clk``
     - one drain word; ``drain_end`` marks a job's last word, ``drain_error`` a job that
       ended with an error
   * - ``drain_credit``
     - in
     - 1
     - ``core_clk``
     - one pulse per drain credit granted
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 4, 128
     - ``core_clk``
     - register access; an access that is not taken must be offered again unchanged, and
       ``cfg_valid`` may fall between offers (the top offers each access for one cycle and
       learns from ``cfg_ready`` whether it was taken)
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - the access is taken when valid and ready are both 1; decided from the access at the
       pins, and 0 while the next access could be a fifth pending ``DESCRIPTOR`` write, so a
       read or ``CONTROL`` write that meets 0 is taken at its next offer and a held
       ``DESCRIPTOR`` write at its first offer after a job starts
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 64
     - ``core_clk``
     - read data, on the second ``core_clk`` edge after the edge that takes the read
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - chains 0 to 2 ``core_clk``, 3 to 6 receive lanes 0 to 3, 7 ``tx_clk``

The partition keeps at most 16 staging words requested but not yet used, and takes any latency
for them. It starts with no drain credits after a reset.

Registers
---------

Every register is 64 bits wide when read. Writes to read-only registers are ignored, and unused
addresses read as 0. The counters are 32 bits wide and saturate. A read is answered on
``cfg_rvalid`` in order and sees every write taken before it. A write to ``CONTROL`` takes effect
on the next cycle, for both bits, so a read of an error counter taken in the cycle after a write
of ``CONTROL[1]`` = 1 returns 0 unless a new event has been counted in between.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0
     - ``ID``
     - read
     - 0x5253_4500_0000_0000 + ``LANES``
   * - 0x1
     - ``CONTROL``
     - read, write
     - [0] issue enable, 0 after reset; [1] write 1 to clear ``CRC_ERRORS``,
       ``ALIGN_ERRORS``, ``SEQ_ERRORS`` and ``TX_DROPPED`` (reads 0)
   * - 0x2
     - ``STATUS``
     - read
     - [0] receive locked; [1] downstream ready; [2] job active; [5:3] pending descriptors;
       [15:8] transmit credits; [23:16] free transmit slots; [31:24] receive queue
       occupancy; [39:32] drain credits held
   * - 0x3
     - ``CRC_ERRORS``
     - read
     - CRC-failed, lost and damaged flits that leave the receive queue, taken by a job or discarded; a
       flit emptied from the queue by a link restart and a flit that is not a data flit
       (specification, Receive queue and credits) are not counted
   * - 0x4
     - ``ALIGN_ERRORS``
     - read
     - failed alignment checks while locked, and search time-outs except one right after a
       failed check
   * - 0x5
     - ``SEQ_ERRORS``
     - read
     - jobs ended with an error by a sequence mismatch (a lost flit included) or by the flits
       lost at a link restart, which the upstream engine's restart marker shows
   * - 0x6
     - ``TX_DROPPED``
     - read
     - flits dropped at the transmit buffer while it is closed or ``tx_credit[1]`` is 0, flits
       flushed from it by a transmit reset, and a flit cut by the reset after its first word;
       restart markers are not counted
   * - 0x7
     - ``JOBS_DONE``
     - read
     - jobs completed, with or without an error
   * - 0x8
     - ``FLITS_ISSUED``
     - read
     - flits issued, except those that a middle-hop job sends after its error
   * - 0xF
     - ``DESCRIPTOR``
     - write (reads 0)
     - a 128-bit write pushes one descriptor; at most four are pending, and a write offered
       while four are pending is held with ``cfg_ready`` at 0 until a job starts and is then
       taken at its next offer, while reads and ``CONTROL`` writes are still taken

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - job number
   * - [31:16]
     - length in flits, 1 to 65535 (0 is taken as 1)
   * - [33:32]
     - hop: 0 first, 1 middle, 2 last (3 is taken as last)
   * - [71:40]
     - rounding seed
   * - [111:72]
     - user header, copied into outgoing header bits [79:40]
   * - other bits
     - 0

Fill and drain packets
----------------------

The first beat of a packet is its header, and bits [3:0] of a header give its type.

.. list-table:: Fill channel (512-bit beats)
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Beats that follow
   * - 1
     - ``STAGE``
     - [11:4] word count less 1; [16] the first word starts a job
     - that many staging words
   * - 2
     - ``CFG_WRITE``
     - [11:8] register address; [255:128] write data
     - none
   * - 3
     - ``CFG_READ``
     - [11:8] register address
     - none; the data returns on the drain channel
   * - other
     -
     -
     - none; the beat is dropped

.. list-table:: Drain channel (256-bit beats)
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Beats that follow
   * - 1
     - ``DRAIN``
     - [11:4] word count less 1; [16] the set's last word ends a job; [17] that job ended with an
       error
     - that many drain words
   * - 2
     - ``READ_RESP``
     - [11:8] register address; [191:128] read data
     - none

Every ``DRAIN`` packet holds 256 words or ends with a job's last word ([16] = 1). A
``READ_RESP`` is sent between drain packets, never inside one, and read responses leave in the
order of their reads.

Staging and drain sets
----------------------

Each port has two staging sets (four SRAMs each, 256 words of 512 bits) and two drain sets (two
SRAMs each, 256 words of 256 bits). Every set is single-port and is owned by exactly one side at
a time.

.. list-table:: Set ownership
   :header-rows: 1

   * - Set
     - Owners in turn
     - Hand-over
   * - staging
     - free, then fill, then reduction, then free
     - A ``STAGE`` header takes a free set (set 0 first, then alternately) and writes its words
       from address 0. After its last word the set passes to the reduction side with its count
       and first-word flag, on the next cycle. The reduction side reads its words in order on
       ``stage_req`` and frees the set on the cycle after its last word is read.
   * - drain
     - free, then reduction, then drain channel, then free
     - The reduction side's words are written in order into the current drain set. The set
       passes to the drain channel when it holds 256 words or its last word has ``drain_end``,
       and never in the middle of a job for any other reason. The other set, once free, takes
       the next words. The set is freed after its last beat is taken.

Requests that meet on one resource have these outcomes.

* A ``STAGE`` header while no staging set is free waits, with ``fill_ready`` = 0, until one is
  freed. The fill side never writes a set that the reduction side owns, and a read and a write of
  one set in the same cycle cannot happen. With ``CONTROL[0]`` = 0 no staging set is read, so a
  third ``STAGE`` packet, or a ``DESCRIPTOR`` write with four pending, waits until a core reset
  and holds back every beat behind it, the enabling ``CONTROL`` write included. You must enable
  issue first.
* Staging requests beyond the words of the set being read wait in order for the next set. They
  are served one word a cycle, in request order, across sets.
* A drain credit is granted only against a free word slot in a drain set that the reduction side
  owns, so a drain word always has a place to be written.
* A ``CFG_READ`` while a drain packet is being sent waits until the packet's last beat is taken.
  A drain set that is ready while a read response waits is sent after the response.
* A ``CFG_WRITE`` to ``DESCRIPTOR`` while four descriptors are pending waits until a job starts,
  and the top takes no beat behind it (``fill_ready`` = 0) until then, whatever its type. The
  partition still takes reads and ``CONTROL`` writes that reach it while four are pending.
* A write to ``CONTROL`` during a job takes effect on the next cycle. Clearing ``CONTROL[0]`` stops
  new issues and lets issued flits finish.
* A descriptor that arrives while an earlier job runs waits as pending, and becomes active when
  the flit that carries its job's first staging word issues. A descriptor must go on the fill
  channel before its job's first ``STAGE`` packet.
