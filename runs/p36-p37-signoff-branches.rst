=====================================================
P36 and P37: make -j2 signoff with the grade beside
=====================================================

Both runs are ``make -j2 signoff NUM_THREADS=8`` in one fresh clone beside
the project's checkout, with ``build/`` linked to a folder under
``/var/cache`` that was empty when the first of them began. The clone has no
``../shared`` folder beside it, so sign-off reports its ``lock`` check as not
applicable there; CI and the release run compare the lock.

The build folder was first filled by the command that the issue names, at
``10c1655``. That run was stopped while both branches were in their clock-tree
stage, after synthesis, floorplan, power grid, placement and scan of release
1.0 and of the grade, to take ``38fb700``. No input of those stages differs
between the two commits, so P36 took them as they stood and redid the tree
stages.

P36: the grade stops in its second closing round, the releases go on
=====================================================================

P36 runs ``38fb700``, in which ``make signoff`` runs release 1.0's and
1.1's sign-off (``signoff-release``) and the grade's flow as two branches,
each to its end, and in which the grade's closing ECO repairs setup without
inserting buffers.

Release 1.0 repeated its recorded run: 0 router violations after a detailed
route of 1 h 12 min, then its ECO, final and view stages, and

.. code-block:: text

   SIGNOFF PASS todorokite_trs: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with every own check of release 1.0 passing (the four-state reset bench
passed 26 of 26, the scan shift 21 of 21).

The grade repeated P35 up to its closing ECO: -7.3 ps of setup and +1.7 ps of
hold at global route, a detailed route with 18,773, 3,110, 2,177, 88, 3 and 0
violations in its iterations, here in 1 h 24 min. The closing ECO's first
round also repeated P35's: setup from -12.7 to +3.3 ps by 9 threshold swaps
and 6 pin swaps, with no buffer removed or inserted, and hold from -3.1 to
+7.0 ps by 180 ``HB1xp67`` cells; 368 nets changed. Their route took
38 min, with 824, 300, 288 and 0 violations. The second round read -5.5 ps of
setup and +4.5 ps of hold on the new wires, and its setup repair stopped at
its first endpoint with the issue's message:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6138/Y' and net 'net6138' at grid (142785, 15675): found route to 1 pins, expected 3
   Error: timing.tcl, 55 RSZ-0074

The release branch went on, as it now should: it built release 1.1's ECO
stages (9 cells added by the functional step, 413 hold cells and 822 nets by
the timing step, route in one attempt, retouch at +6.5 ps with nothing
added, as in P22), and was stopped in release 1.1's view stage to take the
next commit.

Cause
-----

A scratch session ran the second round's timing step on P36's first-round
database and parasitics, with the resizer's debug output for its setup loop
and moves. The path that it was repairing ran through three placement
buffers, ``place6140``, ``place6139`` and ``place6138``. Buffer removal
rejected ``place6139``, pin swapping could not take it, and the error came
while the repair took ``place6138`` next, whose first move is buffer removal:

.. code-block:: text

   [DEBUG RSZ-repair_setup] Path slack: 4.637, repairs: 1, load_delays: 9
   [DEBUG RSZ-unbuffer_move] REJECT UnbufferMove place6139/Y: Estimated slack not OK
   [DEBUG RSZ-swap_pins_move] REJECT SwapPinsMove place6139/Y: Cell BUFx12f_ASAP7_75t_SL is single output
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6138/Y' and net 'net6138' at grid (142785, 15675): found route to 1 pins, expected 3

``net6138`` has four pins within 1.2 um, and its nine guides are the same in
the routed database and after the first round, so the first round did not
change them. On a routed database repair_timing takes its parasitics from
the detailed routing, and the resizer then builds a net's buffer tree from
the global router's route of the net; the session shows that this route
reached one of the net's three loads. The same session with the setup repair
limited to threshold swaps and pin swaps ran to its end: setup +1.4 ps,
hold +7.0 ps, 34 cells added and 72 nets changed. ``a18f965`` makes that the
closing ECO's setup repair. Why the router's route of this net misses two of
its loads was not looked into further.

P37: both releases signed off, the grade through its views
===========================================================

P37 runs ``a18f965`` in P36's build folder from 12:52 UTC. The closing ECO's
inputs and release 1.1's timing and retouch stages hash ``eco/timing.tcl``,
so both ran again; every other stage was taken as P36 left it.

The release branch signed off release 1.0 again on P36's final database, ran
its own checks, rebuilt release 1.1's ECO stages with P22's figures (413 hold
cells, 822 nets, one route attempt, nothing added at the retouch) and signed
that off, with the own checks of both passing. It ended at about 14:54.

.. code-block:: text

   SIGNOFF PASS todorokite_trs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS todorokite_trs_eco: 30 passed; not applicable: lock, antenna, levels, faults

A scratch script compared each figure that runs/signoff.csv records for the
two configurations (15 rows each) with the figures of these two sign-off
reports, to the digits that the file gives: none differs. This is a reading
of the reports, not sign-off's record check, which runs with ``--release``.

The grade's closing ECO ran both rounds to their end:

======================================  ==========  ==========
P37, grade, ps                          Setup, SS   Hold, FF
======================================  ==========  ==========
routed, extracted (round 1 input)       -12.7       -3.1
round 1, after its timing step          +3.3        +7.0
round 2, on round 1's new wires         -5.5        +4.5
round 2, after its timing step          +1.4        +7.0
final stage, the flow's extraction      -3.5        +5.4
======================================  ==========  ==========

Round 1 repeated P36's (9 threshold swaps, 6 pin swaps, 180 ``HB1xp67``
cells, 368 nets) and its route took 49 min 46 s with 824, 300, 288 and 0
violations. Round 2 made 7 threshold swaps and 4 pin swaps, added 34
``HB1xp67`` cells and changed 72 nets; its route took 42 min 42 s with 320,
155, 146, 2 and 0 violations. Both routes ran beside the release branch. The
setup repair stopped short of its 5 ps aim in both rounds (RSZ-0062), and
the second round's wires took setup from +1.4 to -3.5 ps (TNS -11.4 ps) at
the final stage. The final stage counted 54,965 cells without fill,
utilization 55.8% and SLVT 3.5% of cells, in 5 min 1 s; the views were built
by 14:53.

Then the grade's sign-off ran on those views, and make ended with status 2
after 2 h 49 min 40 s:

.. code-block:: text

   SIGNOFF FAIL todorokite_trs_1200 (not signed off): 26 passed; failed: slack, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults
           fail setup/func/SS: -0.003273 ns (at least 0), msg_ready to u_msg_out.message[1][261]_reg/D; 4 of 20310 endpoints miss, by 0.01046 ns in all
           error run: rebuilt.committed: there is no file views/release_1_2/todorokite_trs.lef
           error run: runs/signoff.csv has no row for todorokite_trs_1200: run once with --record, and commit it
   SIGNOFF FAIL todorokite_trs_1200_sheet (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL grade-signoff

At 833 ps the grade misses setup at SS by 3.3 ps on 4 of 20,310 endpoints
(10.5 ps in all), from ``msg_ready``; hold at FF is +5.4 ps, 0 DRC, 0 router
violations, 8,132.0 um² in 54,965 cells, 55.8% utilization, 57.9 mW at TT.
The ``rebuilt`` and ``record`` checks fail because release 1.2 has neither
committed views nor rows in runs/signoff.csv: both come with a grade that
signs off, and neither was made here. Against the sheet's 1.10 GHz limits
the same database passes every check but ``record`` (setup +72.7 ps, hold
+5.4 ps). The grade's own checks and the drop-in check passed: utilization
55.8% (55.5% to 56.5%), four-state reset 26 of 26, scan shift 21 of 21, the
views' check (70 items) and the drop-in check (5,681 checks, 0 failed).
