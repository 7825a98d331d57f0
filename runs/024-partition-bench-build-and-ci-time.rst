The partition bench's build and CI's time limit
===============================================

The runs of this record were made on one machine of the usual kind (15 processors, 47 GB). The RTL
and the flow are those of record 023 (RTL of commit 3d7568d, flow of commit a6c067e).

CI past its time limit
----------------------

The last CI run on record before this one was stopped at its limit of 10,800 s. Its layout branch
had finished, with both layout gates and the routed top's proof passed, while the sign-off run of
the partition's function checks was still going::

    ci: layout done (09:58:53)
    signoff run signoff/rse_port.toml --only lock,design,bench,coverage,mutants --out build/ci/rse_port_function -j 3
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 388 s
    make[1]: *** [Makefile:199: ci-function] Error 143

The same sign-off run, started here on commit d6387ec, spent its time in the C++ compiler. The
simulator copies the body of every task into each caller, and it builds each process of the bench
as one function. The partition bench called all its steps from its main process, so that process
became one coroutine of 365,506 lines in a single 25 MB C++ file in the coverage build (the
elaboration of the same build took 302 s). The compiler was still on that one file after 44
minutes, when the run was stopped. Sign-off's bench, coverage and mutant checks each build the
bench once more. Record 023's two new steps (``marker_bits``, ``starved_discard``) made the
process larger still; the build had already been long before them.

The fix
-------

Each step of the partition bench now runs in a process of its own (commit 098db22). ``run_step``
names the step and raises an event, the one process whose name matches runs it and counts its end,
and a process that sees no step taken one picosecond later fails the run with ``unknown step``.
The descriptor and counter runs go through the same steps (``descriptors``, ``held_offers``,
``counters``). The steps, their order and their checks are unchanged.

.. list-table::
   :header-rows: 1

   * - Build of the partition bench
     - Before (d6387ec)
     - After (098db22)
   * - largest generated C++ file (coverage build)
     - 25.1 MB, one coroutine of 365,506 lines
     - 2.5 MB
   * - elaboration
     - 302 s
     - 351 s
   * - C++ compile (three jobs)
     - not finished after 44 minutes
     - 145 s
   * - ``make sim-port-verilator``, build and four runs
     - about 2 hours, in the session of record 023
     - 7 min 50 s

The elaboration time is the simulator's parameter stage on the RTL (328 s of 349 s in its own
statistics), and sign-off's design check, which builds the RTL alone, takes as long. The four runs
pass in both simulators (Verilator: 199, 233, 698 and 1,388 ms). With the step list of the
counters run given a name that no process has, the four-state simulator fails the run::

    [2911964] ERROR: unknown step no_such_step
    BENCH FAIL (1 failures)

CI run of commit 098db22
------------------------

``.ci/run`` was run on a fresh clone of commit 098db22 with an empty home folder and an empty build
folder. It passed in 86 minutes (15:18 to 16:44)::

    ci: flow at full size to the routed layouts (15:18:22)
    ci: top routed (16:43:43)
    layout gate: rse_top: setup WNS -74.9 ps, listed as rse_top:slack:setup/*
    layout gate: rse_top: 4 wiring faults of kind Loop, listed as rse_top:routing:*
    layout gate: rse_top: 6594 router violations in build/rse_top/final_drc.rpt, listed as rse_top:routing:*
    equiv: rse_top PASS
    ci: done (16:44:19)

The function branch (both levels' sign-off runs of lock, design, bench, coverage and mutants, one
after the other) ended about 16:20, an hour after it began, beside the layout branch. The layouts
repeat record 023's figures exactly: partition +5.44 ps and +10.08 ps with no router violation and
no wiring fault, top -74.90 ps and +8.45 ps with 6,594 router violations and Loop 4. The lock check
had nothing to compare in this clone, which lies outside the project's usual folder; the same
check passes in the project's own folder.

.. list-table::
   :header-rows: 1

   * - Check (CI run of 098db22)
     - Partition
     - Top
   * - design
     - 14 of 14 items, 406 s
     - 14 of 14 items, 280 s
   * - bench
     - 21 of 21 items, 1,170 s
     - 36 of 36 items, 637 s
   * - coverage, lines and branches
     - 99.40% and 98.90%
     - 99.47% and 98.63%
   * - mutants, all and control
     - 30 of 30 and 20 of 20, 1,577 s
     - 26 of 30 and 18 of 20, 1,607 s

No mutant of the partition survives, so the two survivors of the CI run of 638e3c3 (syndrome bit 30
of the marker correction, and bit 1 of the staging prefetch read pointer) are caught by the steps
of record 023 in sign-off's own draw. Sign-off notes that the design's own bench, the top bench
through ``u_port0``, catches 80.0% of the partition's mutants and 85.0% of those in control logic
alone, which is what a release counts (bars 85% and 70%), and reaches 99.3% of lines and 98.2% of
branches alone. The top's survivors are record 022's six (numbers 3, 5, 13, 23, 90 and 99).

What was not run
----------------

Sign-off's gatesim check of the partition on the bench of 098db22, and the timing audit of the
routed top (the 'tool:' rows), were started on the CI run's layouts and stopped after a few
minutes, since neither would have ended before this state landed. The partition's gatesim check
last passed on record 022's bench (record 023). The top bench was not changed.
