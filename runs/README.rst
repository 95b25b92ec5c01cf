====
Runs
====

Each row is one run of the flow at 909 ps, from a clean build folder at four threads up to P7 and at eight
threads from P8. P9 to P11 start from P8's routed or final databases. P12 is ``make signoff`` from a
clean checkout, and P13 to P15 continue in the same build folder from P12's routed database. P16 and P17
are ``make signoff`` from fresh clones beside the project's checkout, and the repeat row is a second build
of P16's flow through its first global route. P18 routes P17's clock-tree database again with the detailed
route in a process of its own and builds the views, and P19 is the release run: ``make signoff`` with
``--record --release`` in the project's checkout after ``git clean -xdf``, with an empty build folder.
P20 builds release 1.0 again on a new build machine, and P21 runs the release 1.1 ECO on P20's final
database. P25 is release 1.1's release run, as P19 was release 1.0's. P26 to P32, P34 and P35 are runs of the 1.20 GHz grade (release 1.2) at 833 ps, in build folders of their own beside the project's checkout: P27 at eight threads, P28 at four, P29 at three, P31, P32, P34 and P35 at seven; P26 and P30 are timing and repair sessions on other runs' databases, and P35 starts from P34's scan database. P33 rebuilds release 1.0 through placement at eight threads and runs CI's flow at four. P36 and P37 are ``make -j2 signoff NUM_THREADS=8`` of both releases and the grade, one after the other in one build folder of a fresh clone, as the record beside them tells. Slack is in ps at the slow corner
(setup) and the fast corner (hold), estimated from placement parasitics until the clock tree and routing
exist. Area is standard-cell area without taps unless the row says otherwise. A record of each run that decided something is
beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 9 9 9 10 7 11 13

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - P1
     - ``27c55ec`` (flow as in ``28142b1``)
     - placement
     - +0.5
     - 0
     - -0.1
     - not routed
     - not routed
     - 6,898.8
     - `P1 and P2: staging entries <p1-p2-staging-entries.rst>`_
   * - P2
     - ``a914e87``
     - placement
     - +0.8
     - 0
     - 0.0
     - not routed
     - not routed
     - 7,405.3
     - `P1 and P2: staging entries <p1-p2-staging-entries.rst>`_
   * - P3
     - ``efcd083``
     - placement
     - -194.1
     - -760,637
     - -1.3
     - not routed
     - not routed
     - 7,627.5
     - `P3: scan enable timed as a core input <p3-scan-enable.rst>`_
   * - P4
     - ``859d8ba``
     - placement
     - +1.0
     - 0
     - -0.3
     - not routed
     - not routed
     - 7,611.3
     - `P4: first placement at the planned size <p4-placement.rst>`_
   * - P5
     - ``676dd10`` (route fix ``63257d4``)
     - whole sign-off
     - -37.3 (sign-off)
     - -0.52 ns
     - -3.0 (sign-off)
     - 0
     - 0
     - 8,174.8
     - `P5: first pass to GDS and whole sign-off <p5-first-pass.rst>`_
   * - P6
     - ``0452ac1``
     - detailed route; ECO stopped
     - -48.6 (routed, extracted)
     - not read
     - -7.4
     - 0
     - 0
     - not read
     - none; the ECO's detailed route rose to 1.2 million markers and was stopped
   * - P7
     - ``ce1c7a6``, ECO as in the commit after ``8735c2e``
     - final, threshold-swap ECO
     - -39.2 (flow, extracted; -52.9 before the ECO)
     - -1,690.6
     - -9.5
     - 0
     - 0
     - not read (53,538 cells without fill)
     - none yet; a buffer ECO's detailed route stopped on ``checkConnectivity break, net
       hit_data[106]``, and the first swap ECO lost the wires of 358 nets, found by sign-off's
       parasitics check and mended by ``flow/eco_apply.py``
   * - P8
     - ``bd3c488`` (synthesis to clock tree at ``25e71f1``)
     - whole sign-off, recorded
     - -0.3 (sign-off, 1 endpoint); +8.6 in the flow
     - -0.28
     - +3.8 (sign-off)
     - 0
     - 0
     - 8,241.0 (sign-off's cell area)
     - `P8 to P10: timing closure <p8-p10-closure.rst>`_
   * - P9
     - ``9bcbb5f`` (ECO only, on P8's routed database)
     - final, ECO with a fanout limit
     - -66.7 (flow, extracted)
     - -2,681.5
     - +3.1
     - 0
     - 0
     - 56.6% utilization, over the limit
     - `P8 to P10: timing closure <p8-p10-closure.rst>`_
   * - P10
     - ``6b95680`` (swap round on P8's final database)
     - sign-off slack, electrical, parasitics, routing, clocks
     - +3.3 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (router, as in P8)
     - as P8, 56.4%
     - `P8 to P10: timing closure <p8-p10-closure.rst>`_
   * - P11
     - ``655559a`` (ECO only, on P8's routed database)
     - final; sign-off stopped at its structure check
     - not valid (96 loads left undriven)
     - not valid
     - not valid
     - 0
     - 0 (router)
     - not read
     - `P11 to P15: buffer nets split in the ECO <p11-p15-slew-split.rst>`_
   * - P12
     - ``bc09e8b``, clean checkout, 2 h 20 min at eight threads
     - whole sign-off, recorded
     - -5.1 (sign-off, 1 endpoint)
     - -5.1
     - +3.3 (sign-off)
     - 0
     - 0
     - 8,255.4 (sign-off's cell area), 56.5%
     - `P11 to P15: buffer nets split in the ECO <p11-p15-slew-split.rst>`_
   * - P13
     - ``b60f549`` (ECO on P12's routed database)
     - final; sign-off stopped after 13 checks
     - +18.9 (flow, extracted; sign-off slack passed)
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 56.5%, 53,705 cells
     - `P11 to P15: buffer nets split in the ECO <p11-p15-slew-split.rst>`_
   * - P14
     - ``0ddf905`` (slew stage on P13's database)
     - final; sign-off stopped at its LVS check
     - +18.9 (flow, extracted)
     - 0
     - +3.3
     - 0
     - 6 shapes missing from the GDS
     - 56.5%
     - `P11 to P15: buffer nets split in the ECO <p11-p15-slew-split.rst>`_
   * - P15
     - ``0b40b0c`` (slew stage on P13's database)
     - whole sign-off, recorded
     - +21.1 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 8,259.5 (sign-off's cell area), 56.53%
     - `P11 to P15: buffer nets split in the ECO <p11-p15-slew-split.rst>`_
   * - Repeat
     - ``ab29142``
     - first global route; stopped there
     - +15.7 (global route)
     - 0
     - +1.0
     - 0
     - not routed
     - equal to P16 at every stage
     - `P16 and P17: clean runs of a flow that repeats <p16-p17-clean-runs.rst>`_
   * - P16
     - ``ab29142``
     - whole sign-off; failed routing, DRC and LVS (ECO database without patches)
     - +28.3 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 8 shapes missing from the GDS
     - 8,182.6 (sign-off's cell area), 56.07%
     - `P16 and P17: clean runs of a flow that repeats <p16-p17-clean-runs.rst>`_
   * - P17
     - ``f3f8c22``
     - whole sign-off, recorded; SIGNOFF PASS and every own check
     - +28.3 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     - 8,182.6 (sign-off's cell area), 56.07%
     - `P16 and P17: clean runs of a flow that repeats <p16-p17-clean-runs.rst>`_
   * - P18
     - ``3af3d00`` (from P17's clock-tree database)
     - views; sign-off's slack, clocks and electrical checks
     - +19.0 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 markers
     - as P17
     - `P18 and P19: a detailed route that repeats, and release 1.0 <p18-p19-release.rst>`_
   * - P19
     - ``458cfbe``
     - whole sign-off with ``--release``, in two invocations; SIGNOFF PASS and every own check
     - +19.0 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0
     - 8,182.6 (sign-off's cell area), 56.07%
     - `P18 and P19: a detailed route that repeats, and release 1.0 <p18-p19-release.rst>`_
   * - P20
     - this record's commit
     - release 1.0 to final and views, then sign-off with the new shift constraints; SIGNOFF PASS
     - +19.0 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0
     - 8,182.6 (sign-off's cell area), views equal to ``views/``
     - `P20 and P21: release 1.0 rebuilt, and the 1.1 ECO <p20-p21-release-1-1.rst>`_
   * - P21
     - this record's commit
     - release 1.1 ECO to final, views and sign-off with ``--record``; SIGNOFF PASS (30 passed) and every own check
     - +25.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 8,226.9 (sign-off's cell area), 56.33%
     - `P20 and P21: release 1.0 rebuilt, and the 1.1 ECO <p20-p21-release-1-1.rst>`_
   * - P22
     - this record's commit
     - release 1.1 ECO again from its timing step, routing only the changed nets, to final, views and sign-off with ``--record``; SIGNOFF PASS (30 passed) and every own check
     - +19.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 8,226.1 (sign-off's cell area), 56.3%
     - `P22: the 1.1 ECO routed with every unchanged wire kept <p22-eco-route.rst>`_
   * - P23
     - ``c24a124``
     - release run, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build folder; release 1.0 SIGNOFF PASS (30 passed) and its own checks, then a stop at the ECO's final stage (missing prerequisite)
     - +19.0 (release 1.0, sign-off)
     - 0
     - +0.8 (release 1.0, sign-off)
     - 0
     - 0
     - 8,182.6, views equal to ``views/``
     - `P23 and P24: the release run of release 1.1, resumed <p23-p24-release-1-1.rst>`_
   * - P24
     - ``91819f6``
     - P23 resumed with ``make eco-signoff SIGNOFF_FLAGS=--release``; release 1.1 SIGNOFF PASS (31 passed) and every own check
     - +19.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 8,226.1, views equal to ``views/release_1_1/``
     - `P23 and P24: the release run of release 1.1, resumed <p23-p24-release-1-1.rst>`_
   * - P25
     - ``19356cc``
     - release run of release 1.1, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` after ``git clean -xdf`` with an empty build folder, 2 h 44 min; release 1.0 SIGNOFF PASS (30 passed) and release 1.1 SIGNOFF PASS (31 passed), every own check of both
     - +19.0 (release 1.0), +19.4 (release 1.1), sign-off
     - 0
     - +0.8 (release 1.0), +6.5 (release 1.1), sign-off
     - 0
     - 0
     - 8,182.6 and 8,226.1, views equal to ``views/`` and ``views/release_1_1/``
     - `P25: the release run of release 1.1 <p25-release-1-1.rst>`_
   * - P26
     - ``3654ec1``
     - P25's release 1.1 final database timed at 833 ps with the grade's SDC and sign-off's SS parasitics
     - -56.6
     - -17,773 (1,068 endpoints)
     - n/a
     - n/a
     - n/a
     - 8,226.1
     - `P26: release 1.1's routed database at 833 ps <p26-grade-gap.rst>`_
   * - P27
     - ``3654ec1`` with the grade's settings uncommitted (landed in ``4696122``)
     - grade with release 1.0's settings: placed, clock tree, routed, release 1.0's ECO and final stage
     - +0.4 placed, -10.0 tree, -1.0 global route, -5.8 routed, -12.2 final
     - -14.2 final
     - -10.5 final
     - 0
     - 0
     - 7,664.4 placed, 8,252.9 tree; 56.9% utilization final
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P28
     - as P27, with global placement that keeps no buffers
     - clock tree
     - -12.9 tree
     - -43
     - -2.6 tree
     - n/a
     - n/a
     - 7,629.9 placed, 8,216.5 tree
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P29
     - as P27, ``BUFx2`` port buffers
     - placed
     - +0.5 placed
     - 0
     - -0.1 placed
     - n/a
     - n/a
     - 7,625.6 placed
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P30
     - P27's tree database
     - three hold repairs to +5 ps, by the hold cells allowed
     - n/a
     - n/a
     - +5.0
     - n/a
     - n/a
     - 194.4, 155.1 and 155.5 added
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P31
     - ``8580ebb``
     - the grade with P28, P29 and P30's settings: clock tree, global route, detailed route stopped unconverged after 2 h 50 min
     - -31.7 placed, -13.1 tree, -36.4 global route
     - -64 tree
     - +2.7 tree, -7.0 global route
     - 0
     - 6 when stopped
     - 7,593.8 placed, 8,175.7 tree (56.0%)
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P32
     - ``3c74a07``
     - the grade as flow/grade.mk builds it: placed, clock tree, global route; detailed route stopped in its first iteration when the session ended
     - -0.1 placed, -10.2 tree, +11.7 global route
     - -46 tree
     - +3.3 tree, -14.4 global route
     - 0
     - n/a
     - 7,632.5 placed, 8,197.4 tree (56.2%)
     - `P27 to P32: first pass and cell area <p27-p32-grade-area.rst>`_
   * - P33
     - ``3ebffb3`` (release 1.0's place stage, eight threads), ``48f1c0f`` (CI's flow, four threads)
     - release 1.0 through placement, and CI's flow to global placement, for the placed utilization window
     - +0.4 placed
     - 0 placed
     - -0.4 placed
     - not routed
     - not routed
     - 7,585.3 placed; 51.38% at global placement in both (8,689.9 um² with taps and macros)
     - none; the derivation is in the design specification (Utilization windows)
   * - P34
     - ``3ebffb3``
     - P32's settings again: placed and scanned as P32; the tree stage stopped at its last report when its script was edited during the run
     - -0.1 placed
     - -0.1 placed
     - -0.5 placed
     - not routed
     - not routed
     - 7,632.5 placed
     - `P34 and P35: leaf-ordered scan <p34-p35-scan-order.rst>`_
   * - P35
     - ``cce05ce``
     - the grade with scan chains in clock-leaf order after the tree: clock tree, global and detailed route, closing ECO timing step; the ECO route was still running
     - -7.6 tree, -7.3 global route, -12.7 routed, +3.3 after the ECO's first timing step
     - -20 tree
     - +3.5 tree, +1.7 global route, -3.1 routed, +7.0 after the ECO's first timing step
     - 0
     - 0 routed
     - 8,079.4 tree (55.5%)
     - `P34 and P35: leaf-ordered scan <p34-p35-scan-order.rst>`_
   * - P36
     - ``38fb700``
     - ``make -j2 signoff``: release 1.0 signed off and release 1.1's ECO stages built while the grade's closing ECO stopped in its second round (RSZ-0074); stopped in release 1.1's view stage
     - grade -12.7 routed, +3.3 after round 1, -5.5 before round 2
     - n/a
     - grade -3.1 routed, +7.0 after round 1, +4.5 before round 2
     - 0
     - 0 routed (both)
     - grade 8,079.4 after the tree, as P35
     - `P36 and P37: make -j2 signoff <p36-p37-signoff-branches.rst>`_
   * - P37
     - ``a18f965``
     - ``make -j2 signoff`` in P36's build folder, status 2 after 2 h 50 min: release 1.0 and release 1.1 signed off; the grade's closing ECO in two rounds, final stage, views, own checks and drop-in check passed, and its sign-off failed at 833 ps (setup -3.3 ps on 4 endpoints; no committed views or record rows) and against the sheet's limits only for want of record rows
     - release 1.0 +19.0 and release 1.1 +19.4 signed off; grade +1.4 after round 2's timing step, -3.5 final, -3.3 at sign-off
     - grade -11.4 final, -10.5 at sign-off
     - release 1.0 +0.8 and release 1.1 +6.5 signed off; grade +7.0 after round 2's timing step, +5.4 final and at sign-off
     - 0
     - 0 after both closing routes
     - release 1.0 8,182.6 and release 1.1 8,226.1 signed off; grade 8,132.0 at sign-off (55.8%)
     - `P36 and P37: make -j2 signoff <p36-p37-signoff-branches.rst>`_
