Integration notes
=================

These notes are for the chip team that places ``rse_top`` and connects it to the link, the
on-die network and the test controller.

Views
-----

``make views`` builds the hand-off views of both levels into ``build/views/``: GDS, LEF, one
Liberty file per corner (SS and FF, each written in a session of its own), the netlist, SPEF per
corner and the SDC of both modes. The SDC files are committed under ``constraints/``. The run
records say which views have been built and from which run. A view that rests on the SRAM's
single typical Liberty is an estimate for that macro's timing.

Clocks
------

``core_clk`` enters at the middle of the north edge west of the notch. The top's tree is balanced
to the partitions' own insertion delay, so the chip's tree must deliver ``core_clk`` to that pin
only. The insertion delay from the pin to every register and SRAM clock pin is at most 650 ps,
matched to the router beside the block.

Each port's four receive clocks and its transmit clock enter on the south edge beside the
partition, in the middle of their lane's data pins. They are asynchronous to ``core_clk`` and to
each other, and the block needs no relation between them.

In mode ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) every domain runs on ``scan_clk`` at up to
100 MHz. Hold ``scan_mode`` and ``scan_en`` at 0 in function. The ``scan_out`` pins carry no function
then and are timed on the next edge, so do not sample them outside mode ``shift``.

Resets
------

Hold ``core_rst_n`` low for at least 64 ``core_clk`` cycles with the clock running, and each
``pN_rx_rst_n`` and ``pN_tx_rst_n`` for at least 32 cycles of its own clock. The resets can be
applied in any order, alone or together. A reset of one or two domains of one engine needs no
reset elsewhere in the ring (specification, Link restart). A receive or core reset, or a lost lock, restarts the link to the upstream
engine through the ready bit of the credit return. The upstream engine must therefore stop while
ready is 0, ignore credit toggles then, reload ``C`` = 12 credits when ready rises, and send a
restart marker that names its last transmitting flit ahead of any other flit. After a
transmit or core reset the port sends a whole alignment period of zero words, so a downstream
engine built as the specification's receiver loses its lock and restarts the link. The port keeps
its record of its last transmitting flit through every reset but one of all three of its domains
together (``core_rst_n``, ``pN_rx_rst_n`` and ``pN_tx_rst_n``), which clears it as at power-on. A
downstream job whose flits that reset dropped, and that is the last on its link, then waits until
its own engine's core reset, so in mid-traffic release one of the three resets before asserting
the last of them.

Link and credits
----------------

Connect ``pN_tx_data_L`` to the downstream engine's receive lane *L* through the SerDes, and the
downstream engine's ``rx_credit`` to ``pN_tx_credit``. The receive queue covers an outside
credit round trip of 10 ns at line rate. A longer loop lowers throughput in proportion.

Software must cut every first-hop job into ring steps of at most 11 flits (``C`` - 1), or a ring
of three or more engines can deadlock. It must write each descriptor before its job's first
``STAGE`` packet, and set ``CONTROL[0]`` before it writes a fifth descriptor or a third ``STAGE``
packet, because either one otherwise holds back every fill beat behind it until a core reset.

Fill and drain
--------------

Each port's fill channel (512 bits) and drain channel (256 bits) sit on the north edge above
that port's SRAM group. Both are valid/ready on ``core_clk``, with 300 ps of input delay and
320 ps of output delay from the mean clock arrival. The packet formats are in the Interface
specification.

Power
-----

The top's supply pins are on M7. Static IR drop inside the block is at most 2% at the top and 1%
in a partition, at 5 mW per SRAM, so the chip's grid may drop the rest of the 3% per rail
before the pins.
