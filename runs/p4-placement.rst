=========================================
P4: first placement at the planned size
=========================================

P4 is the whole design at 20 staging entries, with every port buffered and the scan enable repaired for slew
and hold only (see P3). It is the placement that the milestone is judged on.

.. image:: p4-placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P4
   * - Worst setup slack, SS (ps)
     - +0.8
     - +1.0
   * - Total negative slack, SS (ps)
     - 0
     - 0
   * - Worst hold slack, FF (ps)
     - 0.0
     - -0.3 (one endpoint)
   * - Placed cells (taps apart)
     - 47,263
     - 49,089
   * - Cell area (um²)
     - 7,405.3
     - 7,611.3
   * - Utilization
     - 54.7%
     - 56.0%
   * - SLVT share
     - 0.2%
     - 0.1%
   * - Slew violations
     - 9,995 (``scan_en``)
     - 0

Worst path of each group (slow corner, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Group
     - Path
     - Slack (ps)
   * - Gradient lanes
     - ``g_lane[1].u_grad.g4_scale_recip[1]_reg`` to ``g5_product[23]_reg``
     - +1.0
   * - Packer loop
     - ``u_packer.u_bins.bin_open[0]_reg`` to ``u_packer.u_entries.entry_sequence[2][22]_reg``
     - +1.6
   * - Staging read trees
     - ``u_stage_rf.g_entry[2].stored[74]_reg`` to ``u_msg_out.message[0][282]_reg``
     - +453.6
   * - Lane-origin read to banks
     - ``u_lot.u_macro`` to ``u_ret_scatter.bank_wen[0]_reg``
     - +557.2
   * - Input ports
     - ``msg_ready`` to ``u_msg_out.message[0][665]_reg``
     - +5.3
   * - Output ports
     - ``u_drain.head_valid_reg`` to ``drn_valid``
     - +179.3

The gradient lanes and the packer loop meet the clock with almost no margin before the clock tree. The G5
multiplier's final adder is still mapped as a carry chain of ``OA211x2`` cells by the synthesis script, which
is the first thing to change if the tree costs slack. The utilization reads 56.0% only because the outline
was drawn at 50% of the synthesized area; the outline is fixed at RTL freeze from the first routed design.

Not run on P4: clock tree, routing, IR drop, shift-mode timing and the sign-off layout checks.
