=====================================
P3: scan enable timed as a core input
=====================================

P2 left ``scan_en`` unbuffered at 9,995 scan flops, because the functional constraints hold it at 0 by case
analysis and the repair commands skip such nets. For P3 the flow read the same constraints with the case
analysis removed and gave ``scan_en`` the core's half-period input budget (455 ps), so that repair would
buffer it like any other input. Every port also got its own buffer (688 input buffers).

Repair did buffer the net, but as chains of slew buffers from one port buffer, and the setup check then
asked the whole 10,000-load net to settle in the 454 ps left of the cycle::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_packer.u_entries.entry_handle[1][53]_reg
       1022.6   data arrival time
       -194.1   slack (VIOLATED)

Setup repair spent its effort on these paths, and the real worst paths got worse than in P2:

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Worst setup slack, SS (ps)
     - +0.8
     - -194.1 (``scan_en``), packer loop -27.0
   * - Total negative slack, SS (ps)
     - 0
     - -760,637
   * - Worst hold slack, FF (ps)
     - 0.0
     - -1.3
   * - Placed cells (taps apart)
     - 47,263
     - 49,084
   * - Utilization
     - 54.7%
     - 56.1%

``scan_en`` changes only between modes, so its setup to the flops is a shift-mode path at 5 ns, which the
sign-off command times in that mode with the enable held at 1. The next run keeps the enable free in the flow
for slew and hold repair, and removes its setup check there alone (``read_flow_sdc`` in ``flow/common.tcl``).
The committed functional constraints are unchanged.

Not run: clock tree, routing and the sign-off layout checks.
