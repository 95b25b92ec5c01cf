========================================================
P16 and P17: clean runs of a flow that repeats
========================================================

Milestone 3 asked for one clean run of one commit that signs off. Three things stood in the way
after P15: synthesis did not repeat, so each clean build was a new layout; ``scan_en`` was timed in
neither mode; and the final utilization (56.53%) sat over the specification's band of 55.5% to
56.5%. Both runs below are ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of one commit beside the project's checkout, so that sign-off compared the lock, with an empty
build folder and one invocation.

Repeatable builds
=================

P12's synthesis did not repeat: two runs on the same inputs gave netlists with the same statistics
and differently numbered nets, so every clean build was a new layout. We wrote the design after each
synthesis step in two runs (``write_rtlil`` after 21 steps) and compared the files. They were equal up
to and including ``abc`` and differed from ``splitnets`` on. ``splitnets`` keeps the wires that it
splits in a ``std::map`` keyed by the wire's address and makes their new one-bit wires in that order,
and heap addresses change from run to run. ``rename -enumerate`` then numbers the cells and nets in
the new order. The synthesis script now runs ``sort`` after ``splitnets`` and again before the
renaming (``48ac2e9``).

Five syntheses of the same inputs then gave byte-identical netlists (SHA-256 ``99c54b75ce1afa4f``):
two in a scratch folder, the placement repeat below, P16 and P17. The repeat ran ``make place`` and then
the clock tree and the first global route of ``ab29142``'s flow at eight threads in a build folder of
its own while P16 ran, and ``scripts/layout_digest.py`` compared each stage's database with P16's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Compared
     - Repeat
     - P16
   * - Synthesis
     - netlist, SHA-256
     - ``99c54b75ce1afa4f``
     - ``99c54b75ce1afa4f``
   * - Placement
     - instance names, masters, locations and orientations of 51,814 instances; placement DEF
     - ``2283185c4c9af112``; DEF ``0f86e063e3631bcf``
     - equal
   * - Clock tree
     - placement digest and connectivity of 55,763 instances and 53,136 nets
     - ``43233cc86ca45904``, ``afeeda5b627a6fd0``
     - equal
   * - Global route
     - 604,148 route guides
     - ``9a1446fcba1e071d``
     - equal

The repeat was stopped after its global route. P17 then ran the whole flow again from a clean clone
of a later commit whose changes lie after the route stage (the ECO) or in comments. Its synthesis,
placement, clock tree and global route gave the same digests as P16's, and so did its routed
database's placement, connectivity and guides. Its detailed route did not repeat exactly: written as
DEF, 1,715 of 53,458 nets have different wires in P16 and P17, so the router at eight threads is the
first stage that does not repeat. Both routes ended with 0 violations and the same extracted setup
slack (+27.9 ps), and hold read +1.6 and +1.5 ps.

Scan enable timed and given a tree
==================================

Both modes held ``scan_en`` by case analysis, 0 in ``func`` and 1 in ``shift``, so the paths from
the port to the scan flops and clock gates were timed in neither. The ``shift`` constraints now
leave it free with the tester's 2.0 ns budget, timed against ``clk``. Timed so on P15's layout,
sign-off's shift mode passed, and the paths showed why the net needed work: timing-driven
placement had kept the buffers of its own repair, a chain of 670 buffers, 45 deep, with 2.3 ns of
delay at SS::

   2000.0 2289.0 ^ input external delay
     25.1 2316.6 ^ scan_en_port_buffer8014/Y (BUFx4_ASAP7_75t_L)
     44.6 2361.1 ^ input7363/Y (BUFx4_ASAP7_75t_L)
     55.6 2416.8 ^ load_slew390/Y (BUFx4f_ASAP7_75t_L)
     ...  (41 more BUFx6f and BUFx5)
      5.6 4550.8 ^ u_ret_scatter.port_data[252]_reg/SE (SDFHx1_ASAP7_75t_L)
          646.0   slack (MET)

Placement now keeps the net untouched through global placement and builds its tree by recursive
bisection: 313 ``BUFx4`` leaves of at most 32 loads, 27 ``BUFx8`` and 5 ``BUFx12``, 4 levels deep
with the port buffer. The clock-tree stage keeps ``scan_en`` free after the tree, so its hold repair
covers these paths. The loads on ``hclk`` (the 89 flops of chain 20) take the crossing bound of one
shift period for setup and have no hold check, which the constraints say.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` net
     - P15
     - P16
   * - Buffers, area
     - 673, 94.7 um²
     - 346, 37.9 um²
   * - Depth
     - 45
     - 4
   * - Sign-off, shift setup at SS
     - +646 ps (P15 with the new constraints)
     - +2,423 ps (to a clock gate's test enable)
   * - Sign-off, shift hold at FF
     - +8.6 ps (same)
     - +117.6 ps

Utilization
===========

P15's cell area over P8's came from repair and split buffers, the hold buffers of the scan paths
and the scan-enable chain. Read by name on P15's final database, the largest added groups were
repair buffers from placement (3,298 cells, 287.8 um²), hold buffers (2,162, 220.7 um²), the clock
tree's leaf buffers and dummy loads (739 and 831 cells, 129.3 and 111.2 um²) and the scan-enable
chain (673 cells, 94.7 um²). The chain was the one group with no function to show for its size,
and its replacement took 57 um² off. The ECO split and swap cells were 6 um² in all. P16's final
utilization is 56.07% by sign-off, inside the band, with no recovery on the routed design.

P16: the ECO wrote an extracted session
=======================================

P16 ran ``ab29142`` in 1 h 50 min (22.7 GB peak). Its routed database met every target on the
flow's own extraction (setup +27.9 ps, hold +1.6 ps, no slew or capacitance miss), so the ECO took
the path that adds no buffers. That path wrote its database from the session that had extracted
the parasitics, which drops the router's patches, and sign-off failed the three layout checks that
see them::

   FAIL  lvs          6 of 7 items passed, 134 s
         fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at
         74.676 17.703 um, on M2 at 84.936 20.403 um, ...
   FAIL  routing      5 of 22 items passed, 813 s
         fail rules/Corner_Spacing/M3: 3888 in .../routing/violations.txt ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL todorokite_trs (not signed off): 25 passed; failed: routing, drc, lvs

Every other check passed, and so did every own check (utilization 56.1%). No run had taken this
path before: P12 to P15 all went through the buffer round, whose new detailed route makes its
patches again. The path now copies the routed database (``2adb772``). On a copy of P16's routed
database, the ECO, slew and final stages run again with the change passed sign-off's routing, DRC
and LVS checks.

P17: the clean run that signs off
=================================

P17 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of ``f3f8c22`` from a fresh clone with
an empty build folder. It took 1 h 39 min of wall time (22.9 GB peak, in the detailed route) and
exited 0::

   PASS  slack        36 of 36 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  drc          3 of 3 items passed, 711 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS todorokite_trs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage (P17)
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other figures
     - Wall time
   * - Synthesis
     -
     -
     - 47,743 cells, netlist ``99c54b75ce1afa4f``
     - 0.6 min
   * - Placement
     - +0.4 ps
     - -0.4 ps
     - 48,933 cells, 52.5%
     - 8.4 min
   * - Clock tree
     - -0.4 ps
     - +0.7 ps
     - clk skew 32.5 ps at SS; 52,882 cells, 55.8%
     - 3.7 min
   * - Global route, after repair
     - +15.7 ps
     - +1.0 ps
     - no overflow
     - 56.6 min with the detailed route
   * - Detailed route, extracted
     - +27.9 ps (flow)
     - +1.5 ps
     - 0 markers
     -
   * - ECO and slew stage
     - +27.9 ps
     - +1.5 ps
     - no buffers and no swaps needed
     - 6.2 min
   * - Final
     - +27.9 ps
     - +1.5 ps
     - 53,204 cells, 56.1%, SLVT 2.08% (own check)
     - 3.6 min

Sign-off's slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +28.3
     - +105.6
     - +145.8
     - +18.4
     - +8.2
     - +1.5
   * - ``shift``
     - +2,333.2
     - +2,502.8
     - +2,600.7
     - +18.4
     - +8.2
     - +1.5

The worst ``shift`` setup path is ``scan_en`` to an ``hclk`` flop under the crossing bound. Timed
against ``clk`` in a session of our own on P16's final database and sign-off's parasitics (P17's
routing differs in 1,715 nets), ``scan_en`` had +2,423 ps of setup at SS and +117.6 ps of hold at FF.

Other figures, all from sign-off unless named: utilization 56.07% (own check 56.1%, allowed 55.5%
to 56.5%), die 18,347.5 um² against the goal's 18,347.5, cell area 8,182.6 um² in 53,204 cells,
SLVT 2.08% of cells (own check), IR drop 0.80% (5.6 mV, estimate), power 54.8 mW at TT (19.9 mW in
the register files, estimate), clock skew 37.2 ps, port skew 20.1 ps, 0 DRC deck and 0 router
violations, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20. The own checks
passed: one gate per staging entry (20 entries, 1,760 flops), four-state reset 26 of 26, scan shift
21 of 21 chains.

Hold margins
============

P17's worst hold slack at FF, +1.5 ps, is below P15's +3.3 ps, while setup gained 7.2 ps. The worst
hold path is a scan shift path from a flop behind a stage clock gate into a neighbour on the free
tree, whose clock arrives 28 ps later. The flow repairs hold with a 5 ps margin after the clock tree
and at global route, and the detailed route used up the rest. The ECO adds hold buffers only when
hold misses, because its buffer round routes every signal net again (about 50 minutes). We did not
give it a margin trigger, so the lower hold margin stands as it is.

Not run
=======

The view scripts and their check were not part of P17. ``signoff run --release`` was not run.
