Workload run: drain credit pool
===============================

The first workload run of the top-level testbench reduced 13.05 G elements/s at ports 0 to 2
and 11.31 at port 3, against a goal of 0.98 x 21.25 = 20.83. The upstream models held no
credits while flits waited, so the receive queues were full, and the fill channel was far
ahead with ``drain_ready`` always 1. A partition test showed that every stalled cycle waited
for drain credits.

The drain credit loop had been sized at 16 before the lanes' residual latency was known. With
a residual latency of 16 the loop is about 26 cycles, and 30 at port 3 (specification, Drain
credits), so a pool of 16 capped throughput near 70% of line rate. The pool was raised to 30,
and the top may now grant against the other drain set once it is free, which removed a full
credit loop lost at every set boundary.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports 0 to 2 (G elements/s)
     - Port 3 (G elements/s)
     - Ratio to 21.25
   * - pool of 16
     - 13.05
     - 11.31
     - 0.532
   * - pool of 30, grant against a free set
     - 20.83
     - 20.63
     - 0.971

Port 3 still misses the goal. The two drain sets set a floor of about 283 cycles per 256 words
(287 at port 3) against 274 at line rate, because the next set is free only after its 256 reads
and its first word then needs a whole credit loop. No pool size changes that floor. The miss is
listed in signoff/pending. The flit latency stayed at 19 cycles and the receive latency at 2.
