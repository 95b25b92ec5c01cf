==========================================
P1 and P2: staging entries and placed size
==========================================

The staging file may hold 12 to 20 entries. We synthesized the whole design at 12, 16 and 20 entries and
placed it at 16 (P1) and at 20 (P2), to choose the size from the cell count, as the plan asks. Both
placements ran at 909 ps with scan flops swapped in, clock gates, 5% derates and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ``STAGE_ENTRIES``
     - Synthesized cells
     - Flops
     - Placed cells (taps apart)
     - Worst setup slack (ps)
   * - 12
     - 41,501
     - 8,953
     - not placed
     -
   * - 16 (P1)
     - 44,432
     - 9,442
     - 43,839
     - +0.5
   * - 20 (P2)
     - 47,632
     - 9,952
     - 47,263
     - +0.8

An entry costs about 780 cells. Every size from 16 up carries two lanes a cycle, and 20 entries come
nearest the planned 50,000 placed cells once the clock tree and hold buffers are added, so the design is
built with 20. The bins then have more entries to wait in when many handles are live.

Worst path of each group in P2 (slow corner, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Group
     - Path
     - Slack (ps)
   * - Gradient lanes
     - ``g_lane[0].u_grad.g4_scale_recip[5]_reg`` to ``g5_product[23]_reg``
     - +0.8
   * - Packer loop
     - ``u_packer.u_entries.head[0]_reg`` to ``early_close_reg``
     - +2.3
   * - Staging read trees
     - ``u_stage_rf.g_entry[13].stored[70]_reg`` to ``u_msg_out.message[0][278]_reg``
     - +461.0
   * - Lane-origin read to banks
     - ``u_lot.u_macro`` to ``u_ret_scatter.bank_wen[3]_reg``
     - +575.6
   * - Input ports
     - ``msg_ready`` to ``u_msg_out.message[0][73]_reg``
     - +9.5
   * - Output ports
     - ``u_drain.head_valid_reg`` to ``drn_valid``
     - +203.9
   * - Hold, fast corner
     - ``ret_data[75]`` to ``u_ret_scatter.port_data[75]_reg``
     - 0.0

The gradient path ends in the G5 multiplier, whose final adder was mapped as a chain of ``OA211x2`` cells
(about 40 ps each), so that stage has the least margin for the clock tree.

What P2 showed wrong: ``scan_en`` reached all 9,995 scan flops unbuffered. It is held at 0 by case analysis
in the functional constraints, and ``buffer_ports`` leaves such inputs out, so repair never saw the net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9995 terminals.
    u_drain.stage1_group[1]_reg/SE        320.00 81381.53 -81061.53 (VIOLATED)

The next run buffers every switching port and gives ``scan_en`` its own port buffer, from which
``repair_design`` builds the tree.

Not run in P1 and P2: clock tree, routing, IR drop, shift-mode timing and the sign-off command's layout
checks.
