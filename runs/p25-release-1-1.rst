=====================================
P25: the release run of release 1.1
=====================================

P25 is release 1.1's release run: ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` in the project's checkout at ``19356cc``, after
``git clean -xdf`` and with ``build/`` linked to a new, empty folder. It
started at 06:52 UTC on 2026-12-24, built release 1.0 to GDS and its views,
signed it off, ran release 1.1's ECO stages on that database, signed the ECO
off, and ran the own checks of both. Make ended with status 0 after
2 h 44 min 31 s, at 21.4 GB peak memory. Nothing else ran beside it. Both
configurations passed with ``--release`` in this one run, so ``19356cc`` is
release 1.1 and carries the tag ``v1.1``. The README of ``19356cc`` predates
this run and still lists it as owed; the commit that records P25 changes only
the README, the integration notes and this folder.

.. code-block:: text

   SIGNOFF PASS todorokite_trs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS todorokite_trs_eco: 31 passed; not applicable: antenna, levels, faults

Both record checks passed 17 of 17 figures against their rows in
runs/signoff.csv. The goals passed 4 of 4 for release 1.0 and 11 of 11 for
release 1.1. Every figure in both sign-off reports equals P23's and P24's.
The only differences are the RTL simulation's seconds, the build folder's
name in the text, and the hashes of the GDS and databases, whose headers hold
the time they were written.

Wall time
=========

The times come from the build files' dates and the stages' ``time`` reports.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - Release 1.0 to its final database
     - 1 h 09 min
     - routed with 0 violations
   * - Release 1.0 views, sign-off, view check and own checks
     - 24 min
     - LEF and both Liberty models equal ``views/`` byte for byte
   * - ECO functional step
     - 24 s
     - 9 cells added, the tie of ``ahb_hresp`` removed
   * - ECO timing step
     - 1 min 10 s
     - 413 hold buffers
   * - ECO route (changed nets only)
     - 26 min 46 s
     - first attempt, 0 violations
   * - ECO retouch
     - 3 min 13 s
     - adds nothing, so no second route
   * - ECO final stage
     - 4 min 9 s
     -
   * - ECO views, reference synthesis, sign-off and own checks
     - 35 min 30 s
     - LEF and both Liberty models equal ``views/release_1_1/`` byte for byte

The ECO's stages took 1 h 11 min in all, from 08:25:26 to 08:56:59 for the
steps on the database and until 09:36:38 for the rest.

The ECO's ``frozen`` figures
============================

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   ports, pins, pin_order, outline, placement: 0 changes
   listed: 0 frozen.except names that match no change
   cells_added=422 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1045

Worst slack at sign-off, in ps
==============================

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0, setup / hold
     - Release 1.1, setup / hold
   * - func SS
     - +19.0 / +18.0
     - +19.4 / +19.3
   * - func TT
     - +97.5 / +7.5
     - +96.4 / +11.2
   * - func FF
     - +137.3 / +0.8
     - +136.7 / +6.5
   * - shift SS
     - +2,333.4 / +18.0
     - +2,328.5 / +19.3
   * - shift TT
     - +2,504.1 / +7.5
     - +2,499.1 / +11.2
   * - shift FF
     - +2,602.3 / +0.8
     - +2,598.8 / +6.5

Worst paths before and after the ECO
====================================

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - setup, func SS
     - ``drn_ready`` to ``u_drain.head_beat[110]_reg/D``, +19.0
     - the same path, +19.4
   * - hold, func and shift FF
     - ``g_lane[0].u_grad.g2_sideband[14]_reg/QN`` to
       ``u_intake.beat[0][28]_reg/SI``, +0.8
     - ``u_stage_rf.g_entry[17].stored[83]_reg/QN`` to
       ``u_stage_rf.g_entry[3].stored[84]_reg/SI``, +6.5
   * - hold, func and shift SS
     - ``g_lane[1].u_grad.g4_scale_recip[0]_reg/QN`` to
       ``g_lane[1].u_grad.g5_sideband[47]_reg/SI``, +18.0
     - ``u_cdc_counter.snapshot[13]_reg/QN`` to
       ``u_stage_rf.g_entry[0].stored[78]_reg/SI``, +19.3
   * - setup, shift SS
     - ``scan_en`` to ``u_cdc_counter.u_ack_sync.stage2_reg/SE``, +2,333.4
     - ``scan_en`` to ``u_ahb_regs.set_age_limit[7]_reg/SE``, +2,328.5

Own checks
==========

Release 1.0: utilization 56.1%, SLVT 2.08% of 53,204 cells, one gate for each
staging entry, four-state reset simulation 26 passed and 0 failed, scan shift
simulation 21 passed and 0 failed with chain 20 at 89 flops on ``hclk``, and
the view check's 70 items.

Release 1.1: utilization 56.3%, SLVT 2.07% of 53,625 cells, one gate for each
staging entry, four-state reset simulation 26 passed and 0 failed, scan shift
simulation 21 passed and 0 failed with chain 20 at 91 flops on ``hclk``, and
the view check's 70 items. The mutant draw caught 29 of 30 and 19 of 20 in
both configurations. The survivors are mutants 28 and 106 of release 1.1's
draw, which the formal tests in CI cover.

Layout picture
==============

The ECO's picture of this run, ``build/release_1_1/final/eco.png``, and its
detail equal ``p22-eco.png`` and ``p22-eco-detail.png`` byte for byte, so
those committed pictures show P25's database with the ECO's cells marked.
