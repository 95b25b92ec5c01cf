======================================================
P34 and P35: the 1.20 GHz grade with leaf-ordered scan
======================================================

P34 builds the grade again with P32's settings, at seven threads in a build
folder of its own, and P35 continues from P34's scan database with the scan
chains taken in clock-leaf order after the tree. Both run the flow of
``flow/grade.mk``. P35 ran ``flow/scan_reorder.tcl`` with the same commands
as in ``cce05ce`` and a longer opening comment.

P34: the hold misses on scan inputs
===================================

P34 repeated P32 through scan: 7,632.5 um² and -0.1 ps after placement, as
P32. Its clock-tree stage stopped at its last report with a Tcl error
(``invalid command name "}_fast_ps"``), because ``flow/cts.tcl`` was edited in
the checkout while the stage was still reading it, and P34 went no further.
Its scan database served for the analysis below.

P32's record put the grade's utilization near 56.7% at the end, and the hold
cells were the largest share of the growth: P27's tree stage added 1,986 hold
buffers. A scratch session ran ``flow/cts.tcl`` on P34's scan database up to
the balance of the gated branches, before any hold repair, and read the hold
slack at FF of every scan flop's SI and D pin, with the flow's constraints
and estimated wires. It split the SI pins by whether the flop that drives the
scan input hangs on the same clock leaf net as the flop that captures it:

===========================  =========  =====================
Scan input link              Links      Under 5 ps of hold
===========================  =========  =====================
launch and capture on one    4,022      0
leaf net
on different leaf nets       5,909      773
D pins (for comparison)      9,952      1,015
===========================  =========  =====================

Every scan input that missed the hold aim sat on a link between two leaf
nets, most of them between a gated branch and a free one, for example::

    g_lane[1].u_grad.g1_scale[15]_reg/SI   -27.3 ps   clknet_4_1_0_..g_stage_clock[1]..gated_clk
                                                      <- clknet_leaf_33_clk_regs

The chains are stitched by location before the tree exists, in a snake
along vertical strips, so the tree's leaf clusters cut them about every
second flop.

P35: chains in leaf order
=========================

``flow/scan_reorder.tcl`` runs in the tree stage right after the tree is
built, when ``SCAN_REORDER`` is 1 (the grade's setting). Each chain keeps its
flops and its first and last flop, so the chain list, lengths, inversion and
ports stay as the scan stage wrote them. The flops in between are taken one
leaf net at a time, in the order the chain first reaches each leaf, nearest
neighbour first within a leaf, and each scan input is connected straight to
its new predecessor's output. Repeaters left without loads are removed. In
the scratch session it gave::

    Scan reorder: 21 chains, 9931 links, 4022 on one leaf net before, 8033 after, 604 repeaters removed
    SI same-leaf 8033 (0 under 5 ps), diff-leaf 1898 (218 under 5 ps); D under 5 ps 1015 of 9952

P35's tree stage, with the reorder in place:

==========================  ===========  ===========  ===========
After the clock tree        Release 1.0  P32          P35
==========================  ===========  ===========  ===========
cell area (um²)             8,144.7      8,197.4      8,079.4
utilization                 55.8%        56.2%        55.5%
setup WNS, TNS (ps)         -0.4, -0.4   -10.2, -46   -7.6, -20
hold WNS at FF (ps)         n/a          +3.3         +3.5
==========================  ===========  ===========  ===========

The tree stage added 2,245 ``HB1xp67`` to the 2,180 of placement. The chains
pass ``scripts/check_scan.py`` on P35's tree database (21 chains, every scan
flop on one).

The cost is wire. The scan links' length, taken between cell centres, grew
from 16,244 um to 25,710 um and the longest from 43 um to 92 um, because a
chain now jumps between leaf clusters that its snake had interleaved. The
global route's demand rose 1.7% over P32's (665,536 against 654,397 tracks,
no overflow; M2 54.7% against 55.7%).

The detailed route finished with 0 violations, but in 2 h 18 min, where
P27's took 61 min. Its iterations left 18,773, 3,110, 2,177, 88, 3 and 0
violations, against 5,994 in P32's first iteration at 90% (P35's read 10,125
there). For its first 80 minutes a CI run at four threads ran beside it, so
its time is not a clean figure, but the violation counts do not depend on the
load. Whether the longer scan wires cause the extra violations has not been
checked.

======================================  ==========  ==========
P35, ps                                 Setup, SS   Hold, FF
======================================  ==========  ==========
after the tree                          -7.6        +3.5
global route, after repair              -7.3        +1.7
routed, extracted (closing ECO input)   -12.7       -3.1
closing ECO round 1, timing step        +3.3        +7.0
======================================  ==========  ==========

The closing ECO's first timing step added 180 cells and changed 368 nets,
and fell 1.7 ps short of its 5 ps setup aim. Its route of the changed nets
was still running (824 violations after the first iteration) when this
record was written, and the second round, the final stage, the views and
sign-off have not run on P35. No final utilization has been measured.
