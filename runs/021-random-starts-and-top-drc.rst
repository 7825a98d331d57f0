Random start states at the top, and the top's drc
=================================================

All runs of this record were made on one machine of the usual kind (15 processors, 47 GB), from
an empty build folder. Both levels were built at commit e402f6a; the later commits of this record
change only documents, the random-start bench target (``make sim-random``), the router tries in
``tools/`` and sign-off files.

Sign-off's gatesim check on the top's synthesized netlist
---------------------------------------------------------

Sign-off's gatesim check runs the top bench on the top's synthesized and final netlists, with the
partitions from their RTL, from three random start states and from all ones. On the layout of
record 020 it failed every run from some random start, each time with the receive lane buffer's
assertion::

    %Error: rse_gray_fifo.v:251: Assertion failed in rse_top_tb.dut.u_u_port1.g_rx[0].u_rx_lane.u_buffer.g_overrun_check.g_falling: rse_gray_fifo: a word was written over an unread entry

The same failure shows in the other simulator with a random start state for ``rse_top``
(seeds 1 to 3, all twelve runs): 24 of the 36 runs failed, each with one to three such messages,
all at 753, 963 or 1,746 ps. That is before any reset has reached a buffer: every reset is
synchronous (specification, Clocks, modes and resets), so a lane's write side clears only once
its reset has passed a two-flop synchronizer, and its read side once the core reset has passed the
top's synchronizer and pipeline and the partition's registers, several clock edges after the bench
asserts the resets at time 0. Until then the buffer's pointers and flags hold their random start
values. Seed 1 passed all twelve runs; seeds 2 and 3 failed all twelve. No message came
later in any run, and the runs that started from zeros (sign-off's bench check) had none.

Commit e402f6a has each side of the buffer record, in two flags that start at 0 and feed only the
assertion, that its reset was asserted and then released; the check judges only once both sides
have done so. Synthesis drops the flags: the partition's synthesized netlist is the same file as
before the change, byte for byte, and both layouts repeat record 020's stage figures (below).

* The 36 runs from random starts 1 to 3 pass (``make sim-random``, which runs them in the other
  simulator), and the sixteen runs of both benches from zeros pass there too. With the buffer's RTL
  of commit 60e2145 in its file list, ``make sim-random`` fails at random start 2 of
  ``test=workload`` with the assertion at 753 ps.
* With the reader's pop held at 0 in a copy of ``rse_rx_lane``, the assertion fails at 137.7 ns,
  after reset, on lane 0 of every port (``test=workload``, random start 2), so the check still
  sees an overrun.
* Sign-off on the final layout below::

    PASS  gatesim      24 of 24 items passed, 461 s
    PASS  bench        36 of 36 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 946 s

  Each gatesim item reads ``passes from seed1, seed2, seed3, ones``. The top's mutant draw is that
  of record 020, with the same five survivors.

The partition's checks on the changed RTL
-----------------------------------------

The change also reaches the partition's RTL, so its function checks and its comparisons with the
RTL ran again on the final bench and layout (``--only bench,coverage,mutants`` and ``--only
rtl,equiv``)::

    PASS  bench        21 of 21 items passed, 4566 s
    PASS  coverage     3 of 3 items passed, 4606 s
    PASS  mutants      2 of 2 items passed, 5066 s
    PASS  equiv        5 of 5 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 1129 s

In the rtl check 458 of 124,304 compare points rest on 20,000 random cycles, as its note says.
Coverage reads 99.40% of lines and 98.88% of branches. The mutant check catches 29
of 30 (one more proved equivalent) and 20 of 20 in control logic; the one survivor is the
prefetch's ``read_ptr[1]`` stuck at 0 of record 015. The draw holds the three other survivors of
record 020's first check, and the partition bench's run ``restart``, whose steps
``marker_offsets``, ``reset_first_job`` and ``lost_jobs`` were written for them, catches all three
(``mutants.csv``: numbers 29, ``!capture`` stuck at 0 in ``capture_pending``; 102,
``reset_marker_named`` stuck at 1; 104, ``issue`` stuck at 1 in ``lost_issue``).

The layouts
-----------

The partition synthesized to 121,743 cells and its final stage read +4.83 ps of setup and +10.05
ps of hold with no router violation, and the top's final stage read -140.24 ps (TNS -48.4 ns),
+11.56 ps of hold, 6,543 router violations and 4 routing loops: record 020's figures, since the
netlists and settings are the same. Of the 6,543, 5,369 lie at y 190 to 205 um and x 450 to 600
um, in the strip between the partition row and the SRAM field over ``u_port2``'s staging pins, 51
elsewhere in that strip, and 325 at the notch's south-west corner (x 595 to 620 um, y 270 to 300
um), where the nets between port 3's SRAM group and its pipeline region pass down the 8 um gap
between the field and the notch (counted from the final stage's router report by the centre of
each violation).

Sign-off's drc check on the top
-------------------------------

Sign-off's drc check on the final top (``--only drc -j 10``, 4,642 s; a first run at ``-j 4`` was
stopped after 50 of its windows, since it would have taken over five hours)::

    FAIL  drc          3 of 12 items passed, 4642 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (509.10, 202.10) in rse_top, (517.28, 194.03) in rse_top; stock blocks have none
            fail rule/M4.S.2: 872 of 'Min. horizontal spacing between M4 : 40nm' at (604.40, 286.86) in rse_top, (604.43, 286.86) in rse_top, (606.54, 287.01) in rse_top and 869 more; stock blocks have none
            fail rule/V6.S.1-2-3: 48 of 'Min. spacing between V6 : 45nm' at (606.67, 284.98) in rse_top, (606.35, 283.50) in rse_top, (611.47, 284.40) in rse_top and 45 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
            note: the deck ran on 1007 of the die's 5035 windows; --seed draws others
            note: 357242 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table:: Markers of the rules that the check judges, by place (from its ``violations.txt``,
   by the centre of each marker)
   :header-rows: 1

   * - Rule
     - Markers
     - strip over ``u_port2`` (x 440 to 600, y 185 to 210 um)
     - notch corner (x 595 to 625, y 270 to 300 um)
     - elsewhere
   * - M4.S.2
     - 872
     - 826
     - 38
     - 8
   * - M6.S.2
     - 196
     - 160
     - 2
     - 34
   * - M5.S.2
     - 106
     - 68
     - 26
     - 12
   * - V5.S.1-2-3
     - 106
     - 83
     - 6
     - 17
   * - V6.S.1-2-3
     - 48
     - 35
     - 4
     - 9
   * - V4.S.1-2-3
     - 46
     - 46
     - 0
     - 0
   * - M7.S.2
     - 12
     - 8
     - 2
     - 2
   * - M2.S.6, M3.S.6
     - 2 and 2
     - 4
     - 0
     - 0
   * - all
     - 1,390
     - 1,230
     - 78
     - 82

Of the 82 elsewhere, 66 lie at x 500 to 535 um and y 210 to 225 um, at the SRAM field's south
edge just north of the first place, 13 in the strip over ``u_port1`` and ``u_port3``, and 3 beside
the notch. The markers are therefore the router's violations at the two places that records 017,
019 and 020 traced, as the GDS holds them; the V6 markers lie among them. Although the check's
hint names the grid's via arrays, none of the 48 V6 markers lies within 1.8 um of the centre of any
of the 5,132 supply vias between M6 and M7 in the final DEF (the arrays are 0.544 by 0.288 um), so
they are signal vias of the router. The item stands in the pending list as
``rse_top:drc:*`` with these figures.

Router tries on the routed top
------------------------------

Three tries on the top's routed database, each in a session of its own that changed none of the
flow's files, looked for a way to close the route there (``tools/route_tries.tcl``; the tools'
notes give the router's own terms):

.. list-table::
   :header-rows: 1

   * - Try
     - Router violations
   * - the route stage as it runs in the flow
     - 7,562 after seven rounds, where it stops because the count falls too slowly
   * - the detailed route again from the global route stage, with wires allowed to leave the
       tracks
     - 7,562, the same count round by round
   * - the router's own mending of the markers left, on the routed stage
     - 7,558 before and 7,552 after; 19 wiring faults before and after
   * - a further detailed route on the routed stage with a wall-time limit of 40 minutes, under
       which the router starts anew while that gains
     - 7,561; it stopped after 217 s for the same reason

The router's own reason is that the count cannot reach 0 without more room at the places that it
names: lower density or padding, a larger die, or more layers. The top already routes on all the
layers that the requirements allow (M1 to M7), and the strip is a channel of the 12 um limit, so
no try on the routed database closes it. The room has to come from the floorplan or from the
placement of the buffers' staging registers, as records 017 and 019 found; no such layout was
built in this record.
