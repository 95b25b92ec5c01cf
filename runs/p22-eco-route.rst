=========================================================
P22: the 1.1 ECO routed with every unchanged wire kept
=========================================================

P22 ran release 1.1's ECO stages again on P20's final database, in the
project's checkout at eight threads, with ``make eco-final eco-views`` and then
``make eco-signoff SIGNOFF_FLAGS=--record``. It differs from P21 in the route:
only the nets that the ECO changed lose their wires, where P21 laid every
signal net again. The functional and timing steps are those of P21, and they
gave the same 9 and 413 cells and 845 changed nets.

Why the router stopped in P21
=============================

In P21 the ECO-only route stopped twice on DRT-1231, at the SI pins of
``g_lane[1].u_grad.g3_sideband[72]_reg`` and ``g2_sideband[68]_reg``. Both
nets were left untouched by the ECO. The router raises DRT-1231 in a worker
whose window holds a pin of a net, reached through that net's kept wire, when
none of the pin's access points lies inside the window. For
``g2_sideband[68]_reg/SI`` the kept M2 wire from release 1.0 ends on the
pin's M2 shape at x = 56.997 to 57.009 um, while the pin's access point that
the database holds is at x = 56.925 um. The router's gcell grid has a line at
x = 57.000 um (570 nm pitch), so a window whose edge falls on that line
takes in the wire's end but not the access point. The first two iterations
passed those pins, and the third stopped at each in turn (they lie in one
column).

The wire was legal in release 1.0. It touches the pin shape, and there the
route came from the guides of a full route rather than from a kept wire. A
scan of the timing step's database for kept wires that meet their pin across
a gcell line from its preferred access point found over 9,000 such pins, far
more than stop the router, because the scan only had the preferred access
point to go on and the router accepts any. The route therefore clears what the router
names rather than guessing ahead.

The fix
=======

``signoff help closing`` gives the same cure for DRT-1231 in an ECO route: clear
the named nets' wires too and route again. eco/route.sh does that. It clears
the ECO's nets and those in eco/route_nets.txt (the two from P21), runs the
detailed route, and on DRT-1231 adds the named pin's net and starts again from
the same database, up to four times. The retouch step uses the same script for
its own buffers, and skips its route when it adds none.

The ECO's route stage now has a folder of its own, ``eco_route``. Release 1.0's
recipes, which the ECO's final stage runs in ``build/release_1_1``, keep their
route stamp in that folder's ``route``, and in P21 each of the two stamps
overwrote the other, so that a later make saw the ECO's route as out of date.

Results
=======

The route finished in its first attempt, 29 min 47 s at eight threads and
21.2 GB, with 1,261, 360, 333 and 4 violations after its four optimization
iterations and 0 at the end. Hold at FF then read +6.5 ps in the flow's timing,
above the retouch target of 6 ps, so the retouch step added nothing and did
not route.

.. list-table:: ECO stages
   :header-rows: 1

   * - Stage
     - P21
     - P22
   * - Timing step
     - 413 buffers
     - 413 buffers, 1 min 18 s
   * - Route
     - every signal net, 49 min 24 s
     - 847 nets cleared, 29 min 47 s
   * - Retouch
     - 8 buffers, 32 min
     - none, no route
   * - Final and views
     - 3 min, 8 min
     - 2 min 30 s, 7 min
   * - The ECO's make stages in all
     - about 1 h 38 min
     - 47 min 9 s

Sign-off of P22, with its views copied into ``views/release_1_1/`` first:

.. code-block:: text

   SIGNOFF PASS todorokite_trs_eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... cell_area_um2=8226.1 wire_length_um=3.8221e+05 power_mw=54.822
   setup_slack_ns=0.019365 hold_slack_ns=0.006531 timed_endpoints=51958
   frozen: cells_added=422 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1045

.. list-table:: Worst slack at sign-off, in ps
   :header-rows: 1

   * - Mode and corner
     - Release 1.0 (P20)
     - P21
     - P22
   * - func SS, setup / hold
     - +19.0 / +18.0
     - +25.0 / +18.7
     - +19.4 / +19.3
   * - func TT, setup / hold
     - +97.5 / +7.5
     - +103.8 / +10.2
     - +96.4 / +11.2
   * - func FF, setup / hold
     - +137.3 / +0.8
     - +141.1 / +5.6
     - +136.7 / +6.5
   * - shift SS, setup / hold
     - +2,333.4 / +18.0
     - +2,325.1 / +18.7
     - +2,328.5 / +19.3
   * - shift TT, setup / hold
     - +2,504.1 / +7.5
     - +2,497.2 / +10.2
     - +2,499.1 / +11.2
   * - shift FF, setup / hold
     - +2,602.3 / +0.8
     - +2,595.1 / +5.6
     - +2,598.8 / +6.5

Setup is release 1.0's again, on the same path (``drn_ready`` into
``u_drain.head_beat[110]_reg``), because that path keeps its wires. P21's
+25.0 ps came from the full route. The worst hold path at FF is
``u_stage_rf.g_entry[17].stored[83]_reg`` into
``u_stage_rf.g_entry[3].stored[84]_reg/SI`` (+6.5 ps).

The goal on rerouted nets is now at most 1,700, twice the 847 nets whose wires
the route clears, and no longer P21's figure. The record rows of the ECO
configuration in runs/signoff.csv were written by this run.

Tests
=====

Two bench cases were added to the patched bench, for survivors of the
``--seed 2`` mutant draw: the drain order after a stall (run ``slot_reuse``)
catches mutant 110, and operands at the range edges of the scale product (run
``gradient``) catch mutant 21. The formal width-sum test gained mutant 17 of
that draw. Mutants 11 and 28 of that draw change no port, as the README
explains. A ``--seed 2`` draw with the new bench, run outside P22, caught 27 of
30 and 20 of 20. In P22's own draw the bench caught 29 of 30 and 19 of 20, as
in P21.

Not run
=======

The release run of both configurations with ``--release`` is recorded
separately, as P23 and P24.
