============================================================
P18 and P19: a detailed route that repeats, and release 1.0
============================================================

Release 1.0 needs one clean ``make signoff`` with ``--release``, in which sign-off's rebuilt check
compares the LEF and the Liberty models that ``views/`` holds with the ones the run builds. The
Liberty figures may differ by 1% or 0.5 ps. P17's views were committed, but P17's detailed route
had not repeated P16's, so a new run would have built different models.

How far apart two routes put the models
=======================================

P16's routed database went through the ECO, slew and final stages of the present flow in a build
folder of its own, and ``make views`` built its models. Its abstract equalled P17's byte for byte.
Its models did not: compared number by number with P17's, 19 figures of the SS model and 7 of the
FF model differed by more than both 1% and 0.5 ps, the largest by 1.1 ps (SS, a hold constraint of
-24.8 against -25.9 ps) and 3.0 ps (FF, 137.9 against 140.9 ps). A rebuild that routes differently
from the committed run would therefore fail the rebuilt check.

Where the route parts
=====================

P16 and P17 ran the whole route stage in one OpenROAD session: global route, repair on its wires,
fill, then ``detailed_route`` on the same session's database. Their databases agreed up to that
point (see "P16 and P17: clean runs of a flow that repeats"), and their router logs agreed through
pin access and into the first iteration, where at 60% of it one counted 6,983 violations and the
other 6,976.

Three probes then routed one database, P17's routed database with every signal wire removed, each
in a fresh OpenROAD process at seven threads that read the database and ran ``detailed_route
-droute_end_iter 1``: two under ``setarch -R`` (address-space randomization off) and one without.
All three wrote the same DEF (82,992,280 bytes, compared with ``cmp``) and the same violation counts
at every step (18,971 after the first iteration, 2,862 after the second). So the router repeats
when it starts in a fresh process, with randomization on or off; what differed in P16 and P17 was
the session it started in.

The flow now writes the filled database at the end of the route stage and routes it in a process
of its own, ``flow/detail_route.tcl``; the ECO's buffer round does the same. OpenROAD also runs
under ``setarch -R`` where the kernel allows it (``3af3d00``).

P18: P17's clock tree, routed again
===================================

P18 ran ``make views NUM_THREADS=8`` on a copy of P17's build folder with the route stage and all
after it removed, so that it started from P17's clock-tree database. Its router counted 18,971
violations after the first iteration and 2,862 after the second, as the probes had at seven
threads, and ended with none.

.. list-table::
   :header-rows: 1

   * - Stage (P18)
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other figures
     - Wall time
   * - Global route, after repair
     - +15.7 ps
     - +1.0 ps
     - as P17
     - 5.3 min
   * - Detailed route, own process
     -
     -
     - 0 markers, 20.3 GB peak
     - 40.7 min
   * - ECO and slew stage, extracted
     - +19.1 ps
     - +0.8 ps
     - no buffers and no swaps needed
     - 5.9 min
   * - Final
     - +19.1 ps
     - +0.8 ps
     - 53,204 cells, 56.1%
     - 3.5 min
   * - Views
     -
     -
     - all stages of ``make views`` passed
     - 7.4 min

Sign-off's slack, electrical and clocks checks passed on P18's database (``signoff run --only
slack,clocks,electrical``): setup +19.0 ps at SS and hold +0.8 ps at FF in the functional mode,
clock skew 35.7 ps. Its abstract equals P17's except for the run named in its header, and its
models replaced P17's in ``views/`` (``458cfbe``).

The new route lost 8.9 ps of setup and 0.7 ps of hold against P17's on the same placement and
clock tree. Both are routes of one database by one router; neither was chosen for its slack.

P19: the release run
====================

P19 is the release run of ``458cfbe``, in the project's checkout after ``git clean -xdf``, with the
build folder emptied and linked again. It took two invocations:

1. ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record --release"``, as milestone 4 asked. It built
   every stage and the views from the empty folder in 1 h 26 min (21.1 GB peak), and every own
   check passed, the view check and the clock report included, but sign-off refused the two flags
   together and ran no check: ``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``. make exited 2.
2. ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` in the same checkout and build folder.
   make found every stage up to date and ran sign-off and the own checks again, in 21 min (8.1 GB
   peak), and exited 0. Sign-off compared the figures with ``runs/signoff.csv`` as P17 had recorded
   them::

      PASS  rebuilt      3 of 3 items passed, 1 s
      PASS  slack        36 of 36 items passed, 268 s
      PASS  drc          3 of 3 items passed, 812 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS todorokite_trs: 30 passed; not applicable: frozen, antenna, levels, faults

A third ``signoff run --record`` on P19's build folder, from a clone of the same commit beside the
checkout, gave SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record) and
wrote the record that ``runs/signoff.csv`` now holds: setup and hold slack, power and wire length
moved from P17's to P19's figures.

P19 repeated P18. Its clock-tree database had P17's digests (placement ``43233cc86ca45904``,
connectivity ``afeeda5b627a6fd0``), its filled database before the detailed route had P18's
(placement ``3760829e107c3463``, connectivity ``7057b0a489472b8c``, 613,901 guides ``462bc5eaca958426``),
its router counted the same violations after every iteration, and its final DEF and its LEF and both
Liberty models are byte for byte P18's (``cmp``). Sign-off's rebuilt check passed on them.

.. list-table::
   :header-rows: 1

   * - Figure (P19, sign-off unless named)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +19.0 / +97.5 / +137.3 ps
   * - Hold slack, func, SS / TT / FF
     - +18.0 / +7.5 / +0.8 ps
   * - Setup slack, shift, SS / TT / FF
     - +2,333.4 / +2,504.1 / +2,602.3 ps (hold as func)
   * - Clock skew, port skew
     - 35.7 ps, 19.5 ps
   * - Utilization, cell area
     - 56.07%, 8,182.6 um², 53,204 placed cells
   * - Wire, vias
     - 381,626 um, 623,635 vias; 0 router and 0 deck violations
   * - Power at TT, register files, leakage
     - 54.8 mW, 19.9 mW, 0.73 mW (estimates)
   * - Static IR drop
     - 0.80%, 5.6 mV (estimate)
   * - SLVT share (own check)
     - 2.08% of 53,204 cells
   * - View check (own check)
     - all 70 items agree
   * - Clock insertion, SS, ``clk`` (own report)
     - 218.2 to 252.4 ps, mean 237.0 ps, skew 34.1 ps over 9,861 flops

The views of P19's build folder, from ``make views`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - Kept
   * - ``build/views/todorokite_trs.gds``
     - 93,189,538
     - built only
   * - ``build/views/todorokite_trs.lef``
     - 215,535
     - committed in ``views/``
   * - ``build/views/todorokite_trs.v``
     - 16,810,895
     - built only
   * - ``build/views/todorokite_trs.pg.v``
     - 24,467,567
     - built only
   * - ``build/views/todorokite_trs.max.spef``, ``.min.spef``
     - 103,060,254 each
     - built only
   * - ``build/views/todorokite_trs.func.ss.sdc``, ``.func.ff.sdc``
     - 5,292 and 5,295
     - built only
   * - ``build/views/todorokite_trs.shift.ss.sdc``, ``.shift.ff.sdc``
     - 4,169 and 4,171
     - built only
   * - ``build/views/todorokite_trs_ss.lib``
     - 1,147,397
     - committed in ``views/``
   * - ``build/views/todorokite_trs_ff.lib``
     - 1,143,944
     - committed in ``views/``
