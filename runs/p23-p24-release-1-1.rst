=====================================================
P23 and P24: the release run of release 1.1, resumed
=====================================================

P23 was the release run that the requirements ask for: ``make signoff
NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in the project's checkout at
``c24a124``, after ``git clean -xdf`` and with ``build/`` linked to an empty
folder. It built and signed off release 1.0 and ran the ECO's stages through
its route and retouch, then stopped at the ECO's final stage, 2 h 33 min in.
P24 resumed it in the same build folder with ``make eco-signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` at ``91819f6``, which fixes that stop. Both
configurations passed with ``--release``, but not in one clean run of one
commit, so that run is still owed.

Why P23 stopped
===============

The ECO's final stage runs release 1.0's recipes on the ECO's folder, and their
stamps hash the patched RTL. On a clean build nothing had made the patched
copies yet, because only equiv's reference and the bench asked for them, and
make reached those later:

.. code-block:: text

   cat: build/release_1_1/rtl/todorokite_trs.sv: No such file or directory
   make[2]: *** [Makefile:115: build/release_1_1/synth/inputs.hash] Error 1
   make[1]: *** [eco/eco.mk:137: build/release_1_1/final/todorokite_trs.odb] Error 2

P21 and P22 had the copies from earlier stages, so they never met this. The
final stage now takes the ECO's sources as an order-only prerequisite. The fix
changes no stage's inputs, and P24 redid no stage that P23 had finished.

Release 1.0 (P23)
=================

Release 1.0's database, views and sign-off came out as in P19 and P20. The
final database took 1 h 27 min (CI ran beside it for 25 min), and the LEF and
both Liberty models equal ``views/`` byte for byte:

.. code-block:: text

   SIGNOFF PASS todorokite_trs: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` the record check compares the figures with
runs/signoff.csv, and every one equals its row (setup 0.018969 ns, hold
0.000813 ns, 8,182.6 um2 of cells, 54.789 mW against 54.788). The own checks
passed: utilization 56.1%, SLVT 2.08% of 53,204 cells, one gate for each
staging entry, four-state reset 26 of 26, scan shift 21 of 21, views 70 of 70.

The ECO (P23, then P24)
=======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Wall time
     - Result
   * - Functional
     - P23
     - 27 s
     - 9 cells added, the tie removed
   * - Timing
     - P23
     - 2 min
     - 413 buffers, 822 nets changed, hold +7.0 ps at FF in the flow
   * - Route
     - P23
     - 30 min 41 s
     - first attempt, 0 violations
   * - Retouch
     - P23
     - 1 min 43 s
     - none needed, hold +6.5 ps at FF in the flow
   * - Final, views, picture, reference synthesis, sign-off and own checks
     - P24
     - 30 min 56 s
     - LEF and both Liberty models equal ``views/release_1_1/`` byte for byte, and every own check passed

.. code-block:: text

   SIGNOFF PASS todorokite_trs_eco: 31 passed; not applicable: antenna, levels, faults
   frozen: cells_added=422 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1045
   setup_slack_ns=0.019365 hold_slack_ns=0.006531

The record check passed its 17 figures against P22's rows, and the 11 goals
passed. The own checks on the ECO gave utilization 56.3%, SLVT 2.07% of
53,625 cells, one gate for each staging entry, four-state reset 26 of 26,
scan shift 21 of 21 with chain 20 at 91 flops, and the view check. The
mutant draw caught 29 of 30 and 19 of 20 (survivors 28 and 106, as before).

The ECO's stages took about 1 h 10 min in all: 36 min of P23 from its
functional step to its retouch, and P24. Every figure and worst path equals
P22's:

.. list-table:: Worst slack at sign-off, in ps
   :header-rows: 1

   * - Mode and corner
     - Release 1.0 (P23)
     - Release 1.1 (P24)
   * - func SS, setup / hold
     - +19.0 / +18.0
     - +19.4 / +19.3
   * - func TT, setup / hold
     - +97.5 / +7.5
     - +96.4 / +11.2
   * - func FF, setup / hold
     - +137.3 / +0.8
     - +136.7 / +6.5
   * - shift SS, setup / hold
     - +2,333.4 / +18.0
     - +2,328.5 / +19.3
   * - shift TT, setup / hold
     - +2,504.1 / +7.5
     - +2,499.1 / +11.2
   * - shift FF, setup / hold
     - +2,602.3 / +0.8
     - +2,598.8 / +6.5

The worst setup path is ``drn_ready`` into ``u_drain.head_beat[110]_reg``
in both. The worst hold path at FF moved from
``g_lane[0].u_grad.g2_sideband[14]_reg`` into ``u_intake.beat[0][28]_reg/SI``
(+0.8 ps) to ``u_stage_rf.g_entry[17].stored[83]_reg`` into
``u_stage_rf.g_entry[3].stored[84]_reg/SI`` (+6.5 ps). The layout picture
with the ECO's cells marked is ``p22-eco.png``, which P24's database repeats.

Not done
========

One clean ``make signoff`` of one commit with both configurations passing
with ``--release`` has not been made. The stages of P23 and P24 together
cover it, and the only change between their commits is the order of the ECO's
final stage, but the issue asks for one run. ``v1.1`` is therefore not
tagged.
