Bench: the protocol models' cases
=================================

The three runs that carry the protocol models' cases (``test=ring``, ``test=link`` and
``test=sequence``) and the skew run failed on the design when they were first run. Each failure
was read at the ports and fixed at its cause.

* ``test=sequence``: a job that lost its last flit ended correctly, but the next job also ended
  with an error word and ``SEQ_ERRORS`` read 2. The mismatch always popped the head flit, which
  was the next job's first flit. A head flit of another job with index 0 now stays for that job.
  Keeping every flit of another job instead broke ``test=errors``, whose mid-job flit with a
  foreign number must be discarded.
* ``test=link``: with downstream ready low for 92 cycles, ``TX_DROPPED`` rose by 4 while all
  flits still arrived downstream. The transmit buffer write was not gated by ready, so a flit was
  counted as dropped and sent as well. The write is now gated.
* ``test=skew``: skews of 4 and 5 words locked without an error, and 8 words never locked and
  counted nothing. The deskew now counts core cycles from the first lane's alignment word and
  locks only within 8 cycles (3.77 words), counting an error at 9 (4.24 words).
* ``test=ring``: the STATUS reads during a stalled ring step timed out, because the partition held
  ``cfg_ready`` low for every access while two descriptors were pending. The queue now holds four.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``test=sequence``
     - fails (5 checks)
     - passes
   * - ``test=link``
     - fails
     - passes (4 flits dropped, 4 missing downstream)
   * - ``test=skew``
     - fails
     - passes (8 errors counted at port 0's 4.69 words)
   * - ``test=ring``
     - fails (watchdog after read time-outs)
     - passes

The other eight runs gave the same verdicts and figures. The workload run's flit-latency bound of
21 cycles measured queueing in a busy transmit buffer, not the pipeline, so that run no longer
reports it; the spaced runs give 19. No four-state (simulator) run was repeated after these fixes.
