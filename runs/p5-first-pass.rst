========================================
P5: first pass to GDS and whole sign-off
========================================

P5 took the P4 flow (commit ``676dd10``, with the layer fix of ``63257d4`` in detailed routing) through
scan stitching, the clock tree, routing and the final views at eight threads, and then ran
``signoff run signoff/todorokite_trs.toml`` at six threads on the result. The outline was still sized
from synthesis at 50%. It is the run that showed every class of miss before closure.

.. image:: p5-routed.png
   :width: 600

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other figures
     - Wall time
   * - Placement
     - +0.3 ps
     - -0.1 ps
     - 48,998 cells, 7,604.9 um², 55.9%
     - 5 min
   * - Clock tree
     - -7.2 ps
     - +3.9 ps
     - clk latency 336 to 382 ps, skew 45.7 ps at SS; 52,828 cells
     - 4 min
   * - Global route and repair
     - -8.1 ps
     - -2.3 ps
     - no overflow, 481,694 um of global wire
     - 4 min
   * - Detailed route
     -
     -
     - 0 markers after 7 iterations, 22 GB peak
     - 48 min
   * - Final, extracted
     - -28.9 ps
     - -3.0 ps
     - 53,001 cells and 2,804 taps, 59.5%
     - 3 min

Sign-off
========

The run took 24.5 minutes and 8 GB. It passed lock, design, bench, coverage (100% of lines and
branches), mutants (29 of 30, 18 of 20 in control), gatesim, size, equiv, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, clocks, constrained, exceptions and goals. Its
main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - -37.3 ps, 43 endpoints
   * - Hold slack, FF (func and shift)
     - -3.0 ps, 15 endpoints
   * - Power at TT on the workload
     - 54.5 mW (clock 11.1, macros 19.9, leakage 0.73)
   * - Static IR drop
     - 1.29% (9.0 mV)
   * - Router and DRC deck violations
     - 0 and 0
   * - Utilization
     - 59.5%

It failed on seven checks, each of which led to a change::

   FAIL  rtl          3 of 6 items passed, 1464 s
   FAIL  structure    4 of 6 items passed, 35 s
   FAIL  crossings    1 of 2 items passed, 379 s
   FAIL  slack        33 of 36 items passed, 191 s
   FAIL  electrical   9 of 13 items passed, 190 s
   FAIL  sdc          19 of 21 items passed, 1086 s
   FAIL  record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Class
     - What the report said
     - Cause
     - Change
   * - equivalence
     - 558 of 9,818 registers' next states differ from the RTL, 357 unmatched
     - Yosys had merged the staging entries' handle, sequence and slot arrays and the warp masks
       into wide memory rows, so ``entry_handle[0][16]`` held entry 1 and nothing paired by name
     - Register arrays are mapped to flops before ``synth``, without widening (``1c97ce9``). The
       rtl check then passes on the synthesized netlist.
   * - structure
     - ``ahb_hresp`` constant, 32 unread inputs
     - AHB bits that the interface specification leaves unused, and the sign bit of \|n·d\|
     - Listed under ``[[allow]]`` with their reasons
   * - crossings
     - 151 crossings with no entry
     - No ``[[crossing]]`` entries yet
     - Listed by scheme (synchronizers, and the held data of both handshakes as qualified)
   * - sdc
     - ``scan_in`` and ``scan_out`` in func mode have no port budget
     - The configuration gave the scan ports a budget in shift mode only
     - A func-mode entry at half a clk period
   * - slew
     - 0.351 ns at the register-file clock gates' outputs at SS (limit 0.32)
     - An ICGx1 drives each macro clock pin across the macro's keep-out
     - These gates become ICGx3 in the clock tree stage
   * - slew
     - 0.332 ns at 14 OA222 inputs of the message queue at FF
     - One repair buffer drives 60 loads over a long wire
     - Left to the ECO stage's ``repair_design`` on extracted parasitics
   * - setup
     - -37.3 ps, ``msg_ready`` to ``u_msg_out.message[0][340]_reg/D``
     - The same net: a 167 ps OA222 stage at the end of a 60-load wire
     - ECO stage
   * - hold
     - -3.0 ps, ``g5_exponent[2]`` to ``g3_sideband[69]`` SI (a scan hop)
     - Detailed routing moved hold by about 1 ps from global route
     - ECO stage
   * - record
     - no ``runs/signoff.csv``
     - First whole run
     - Recorded from the candidate run

What was not run or did not finish: the ECO stage on this database was stopped by the kernel's
out-of-memory killer during its detailed route (18.7 GB), while another run was routing beside it. Two
detailed routes of this design do not fit side by side in 47 GB.
