================================
todorokite-trs integration guide
================================

``todorokite_trs`` is a flat ASAP7 hard macro of 154.440 x 118.800 um. Its core
runs at 1.10 GHz on ``clk`` and its AHB-Lite registers at 400 MHz on ``hclk``.
This guide is for the engineer who places the block in the shader core and
times it there. The ports, handshakes and register map are given in the
todorokite-trs interface specification, and the design behind them in the
todorokite-trs design specification.

Every figure here names the run it comes from. The tables of power, clocks,
port slack and scan are written by ``make integration-figures``
(scripts/integration_figures.py) into doc/integration_figures.rst from the
build folder of P19, the release run of commit ``458cfbe``. The
pins and supply stripes are read from the abstract in ``views/``.


Placement
=========

The die spans (0, 0) to (154.440, 118.800) um, 18,347.5 um², and the SIZE of
the LEF abstract equals it. The core is inset 3.348 um from the east and west
edges and 2.160 um from the north and south edges, and the block brings its
own taps and fill.

The abstract declares no symmetry, so the block is placed in its own
orientation (N) only. Mirrored, the hit and drain pins would face east and
the sampler pins west, away from the units they serve.

The pins were placed on the block's own tracks, which start 12 nm from the
origin on M4 and M5 (48 nm pitch) and 16 nm on M6 and M7 (64 nm pitch). With
its origin on a multiple of 0.192 um in x and y, every pin therefore lands on
a track of a parent that uses the same offsets.

Pins
----

Signal pins are 0.2 um deep at the die edge. Neighbouring bits of a group
alternate between the two layers of their edge. The table gives each group's
span along its edge, pin centre to pin centre, from the abstract in
``views/``. The coordinate of every bit is in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 10 10 20

   * - Edge
     - Interface
     - Ports
     - In / out
     - Layers
     - Span (um)
   * - West
     - Hit intake
     - ``hit_data[399:0]``, ``hit_eow[1:0]``, ``hit_lane_vld[1:0]``,
       ``hit_ready``, ``hit_valid``
     - 405 / 1
     - M4, M6
     - y 2.268 to 70.928
   * - West
     - Drain
     - ``drn_data[255:0]``, ``drn_group[2:0]``, ``drn_last``,
       ``drn_mask[3:0]``, ``drn_ready``, ``drn_valid``, ``drn_warp[2:0]``
     - 1 / 268
     - M4, M6
     - y 71.100 to 116.556
   * - East
     - Sampler message
     - ``msg_grad[63:0]``, ``msg_handle[15:0]``, ``msg_ready``,
       ``msg_slot_vld[3:0]``, ``msg_tag[6:0]``, ``msg_u[127:0]``,
       ``msg_v[127:0]``, ``msg_valid``
     - 1 / 348
     - M4, M6
     - y 2.268 to 67.260
   * - East
     - Sampler return
     - ``ret_data[255:0]``, ``ret_tag[6:0]``, ``ret_valid``
     - 264 / 0
     - M4, M6
     - y 67.452 to 116.560
   * - South
     - Scan
     - ``scan_in[20:0]``
     - 21 / 0
     - M5, M7
     - x 4.956 to 68.316
   * - South
     - Scan
     - ``scan_en``
     - 1 / 0
     - M7
     - x 71.440
   * - South
     - Core reset
     - ``rst_n``
     - 1 / 0
     - M5
     - x 74.652
   * - South
     - Core clock
     - ``clk``
     - 1 / 0
     - M5
     - x 76.716
   * - South
     - Fabric clock
     - ``hclk``
     - 1 / 0
     - M7
     - x 77.712
   * - South
     - Fabric reset
     - ``hresetn``
     - 1 / 0
     - M5
     - x 78.588
   * - South
     - AHB
     - ``ahb_haddr[7:0]``, ``ahb_hrdata[31:0]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize[2:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``, ``ahb_hwrite``
     - 48 / 34
     - M5, M7
     - x 79.248 to 136.044
   * - South
     - Scan
     - ``scan_out[20:0]``
     - 0 / 21
     - M5, M7
     - x 136.720 to 150.736
   * - North
     - none
     -
     - 0 / 0
     -
     -

That makes 406 inputs and 269 outputs on the west edge, 265 and 348 on the
east and 74 and 55 on the south, 1,417 signal bits in all.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs every layer from M1 to M9 across the full width, from
the south edge up to 116.915 um, so the parent routes nothing over the block.
The 1.885 um strip along the north edge is left free in the abstract. The
block has no pins there, and its five register files sit directly below it
against the top of the core.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9 only, 14 vertical stripes each, 1.6 um wide
and running from y = 2.151 to 116.649 um. The ``VSS`` stripes start at
x = 4.548 um and the ``VDD`` stripes at x = 7.748 um, each set at a 10.8 um
pitch. The parent's grid connects to them from above through V9 or along them
on M9. Signal routing inside the block stops at M7, and M8 and M9 carry only
power.


Power
=====

Power is the sign-off figure at TT on the testbench's workload run. The
current assumes the TT supply of 0.70 V and is an average, so the parent's
analysis must add its own peak factor. The static drop is measured inside the
block from its M9 supply pins. The last row gives the share of the 2 points
that the specification allows each rail that the block uses; the rest is
left to the parent's grid above the pins.

.. include:: integration_figures.rst
   :start-after: .. figures-power-start
   :end-before: .. figures-power-end


Clocks
======

``clk`` and ``hclk`` are asynchronous to each other. The block carries every
crossing itself, through two-flop synchronizers or data held under a
handshake, so the parent needs no phase relation between them and need not
balance one against the other. The last column of the table gives each clock
pin's capacitance in the Liberty model of that corner.

The table gives the insertion delay from the block's clock pin to the clock
pins of its flops at the rising edge, on P19's final database with its SPEF.
The latencies are nominal, without the on-chip-variation derate of the
constraints, and leave out the register files and clock gates, which are not
sinks that the parent balances against. Skew is the largest latency less the
smallest, over all flops and over the flops on port paths (the first flop
after each data input and the last before each output). The figures come from
``make clock-report``.

.. include:: integration_figures.rst
   :start-after: .. figures-clocks-start
   :end-before: .. figures-clocks-end

The parent should take the mean as the block's insertion delay when it
balances its own registers against the block, because the port budgets count
from that arrival (see Port budgets).


Resets
======

Both resets are active low and may be asserted at any time. Each must be
deasserted synchronously to its own clock, within the port budget below, and
each clock must run while its reset is low, because every flop has a
synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Reset
     - Clock
     - Budget
     - What it does alone
   * - ``rst_n``
     - ``clk``
     - 455 ps in
     - Registered at the pin and passed through two more flops. Counting
       from A, the first ``clk`` edge that samples it low, the core is cleared
       at A + 3 and everything in flight is lost. Counting from R, the first
       edge that samples it high, the core runs from R + 3, and the first hit
       is accepted at R + 4. The AHB side keeps its registers, STATUS bit 0
       is set from 2 to 3 ``hclk`` cycles after the core enters reset until
       the core has taken its settings, and intake opens only then.
   * - ``hresetn``
     - ``hclk``
     - 1.25 ns in
     - Resets the ``hclk`` flops directly, with no synchronizer. From the
       first ``hclk`` edge that samples it low, ``ahb_hreadyout`` is high,
       ``ahb_hrdata`` is zero and the registers return to their reset values.
       The address phase at H, the first edge that samples it high, is taken.
       The core runs on its old settings until the reset settings (enable 0)
       arrive, sent two ``hclk`` cycles after H, and then closes intake as
       for any disable. The counters are not touched.

``rst_n`` also resets the ray-traversal unit, the texture unit and the
register file, so the parent drives them from the same reset. Transfers at
the core ports at edges A to A + 3 are not defined.


Port budgets
============

A budget is the time outside the block in the functional mode. An input's
budget runs from the clock edge, as it arrives at the block's registers, to
the pin, and an output's runs from the pin to the next such edge. The arrival
is that of the register nearest the mean insertion delay of its clock. Every
port is taken as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded
with 5 fF. The budget of an interface also holds for its handshake signal in
the other direction.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 17 17

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - Hit intake
     - ``hit_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - Drain
     - ``drn_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - Sampler message
     - ``msg_*``
     - ``clk``
     - 360 ps
     - 360 ps
   * - Sampler return
     - ``ret_*``
     - ``clk``
     - 360 ps
     -
   * - AHB
     - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - Resets
     - ``rst_n``, ``hresetn``
     - own clock
     - 455 ps, 1.25 ns
     -
   * - Scan, chains 0 to 19
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 455 ps
     - 455 ps
   * - Scan, chain 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns

In the stand-alone SDCs the arrival is written as a number at each corner, the
reference register's late arrival for ``-max`` and its early one for ``-min``,
added to input budgets and taken from output budgets. These arrivals count
from the input of the constraints' driving cell, so they include its delay of
about 30 ps, which the clock table leaves out. The header of each SDC names its
reference registers and their arrivals.

.. include:: integration_figures.rst
   :start-after: .. figures-reference-start
   :end-before: .. figures-reference-end


The flat block's worst slack at these budgets, timed by the view check in
OpenSTA on P19's final netlist and SPEF, shows the margin left inside the
block. The Liberty models give the same slack in a parent within the view
check's tolerance of 10 ps.

.. include:: integration_figures.rst
   :start-after: .. figures-ports-start
   :end-before: .. figures-ports-end


Modes and views
===============

The functional mode ``func`` runs ``clk`` at 909 ps and ``hclk`` at 2.5 ns
with ``scan_en`` held at 0. The shift mode ``shift`` runs both clocks at 5 ns,
gives every port a 2.0 ns budget and times ``scan_en`` as data. Both modes
derate cells and wires by 5% early and late and the register files by 10%, and
carry 27 ps (``clk``) and 75 ps (``hclk``) of setup uncertainty and 8 ps of
hold uncertainty. Every path between the clocks is bounded by one core period
(909 ps, and 5 ns in shift) and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - How it is made
   * - ``todorokite_trs.gds``
     - KLayout streams the final DEF and merges the kit's cell layouts. The
       register files are empty cells, because the kit has no layout for
       them.
   * - ``todorokite_trs.lef``
     - OpenROAD's abstract writer, with the pins, obstructions and supply
       pins checked against the final database.
   * - ``todorokite_trs.v``, ``todorokite_trs.pg.v``
     - OpenROAD's netlist writer, the second with supply ports and
       connections for the parent's LVS.
   * - ``todorokite_trs.max.spef``, ``todorokite_trs.min.spef``
     - OpenRCX with the kit's extraction rules. These have one RC corner, so
       both files hold the same extraction.
   * - ``todorokite_trs.func.ss.sdc`` and the three others
     - The project's constraints of each mode, read on the final layout at
       each corner, with the reference arrivals written as numbers so that
       the file reads in OpenSTA alone.
   * - ``todorokite_trs_ss.lib``, ``todorokite_trs_ff.lib``
     - OpenSTA's timing model writer, run in OpenROAD on the final database
       and SPEF with the functional constraints, in a session that loads
       only that corner's Liberty. The cell is ``todorokite_trs``.

``make check-views`` holds the views to each other and to the final database.
The LEF, both Liberty files, both netlists and the GDS labels must agree on
port names, widths and directions, the LEF's SIZE must equal the die, each
stand-alone SDC must time the flat block as the project's constraints do
within 1 ps, and the Liberty model, instantiated in a parent and timed with
the stand-alone SDC, must give each interface's worst port slack within 10 ps
of the flat block's. ``make check-views-test`` shows that the check rejects a
renamed LEF pin and a clock-to-output arc moved by 50 ps.


Scan
====

Scan uses muxed flops in 21 chains that never mix clocks. The register files
are not scanned. In shift mode ``scan_en`` is high, every clock gate is open
through its test enable, and both clocks run at 200 MHz. An inverting chain
gives out the complement of what was shifted in.

.. include:: integration_figures.rst
   :start-after: .. figures-scan-start
   :end-before: .. figures-scan-end

``scan_en`` is timed in the shift mode at the tester's budget of 2.0 ns input
delay on a 5 ns cycle, as are the chain ports.

.. include:: integration_figures.rst
   :start-after: .. figures-shift-start
   :end-before: .. figures-shift-end

Sign-off times the shift mode with ``scan_en`` free as well; its worst slack
over all paths is in the README.


Release 1.1
===========

Release 1.1 (tag ``v1.1``, commit ``19356cc``, signed off with ``--release``
in the release run P25) is release 1.0 with an ECO on its final database, and places,
powers and clocks as release 1.0 does. The outline, pins, pin order and the
place of every release 1.0 cell are unchanged. What changes for the parent:

- ``ahb_hresp`` is driven. An access to an unmapped offset (0x24 to 0xFC)
  gets the two-cycle ERROR response, as the interface specification states.
  The fabric logs such accesses by their ERROR response.
- Scan chain 20 on ``hclk`` holds 91 flops, two more than in release 1.0,
  and still inverts.
- Hold inside the block is at least +6.5 ps at FF in both modes (P22 and
  P25 sign-off), where release 1.0 had +0.8 ps, so a parent that times the block
  flat keeps about 5 ps before a hold miss inside it.
- Only the 1,045 nets that the ECO touched are routed anew. Every other wire,
  and so every other parasitic, is release 1.0's.
- The timing models and abstract are in ``views/release_1_1/``. They are
  written as release 1.0's are, by the same recipes on the ECO's database.

The tables above give release 1.0's figures (P19). Release 1.1's main
figures are in the README, from P22; the release run P25 repeated each of
them, and its views equal ``views/release_1_1/`` byte for byte.


Open items and estimates
========================

- The register files have only a typical Liberty view and carry a 10% derate
  at every corner, so every figure through them is an estimate.
- Power and IR drop are estimates. The register files' power comes from their
  typical Liberty, and the IR analysis counts 1.5 mW for each of them.
- ``write_timing_model`` writes its checks and delays without the on-chip
  variation derates. The view flow therefore shifts each port's check and
  clock-to-output tables by the difference between the flat block's slack and
  the raw model's slack in a parent at the hand-off budgets, as each Liberty
  header states. The models are exact only at those budgets, drivers and
  loads, with the parent derating the instance as the hand-off SDC does.
  Liberty holds one clock-to-output arc per output, so the FF model is set for
  hold and reads its outputs' setup optimistic, and the SS model is set for
  setup and reads its outputs' hold optimistic. Each model's header gives the
  range: 5.1 to 12.0 ps and 9.8 to 21.8 ps on P19's database.
- The models carry a ``scan_en`` arc that holds only in the shift mode.
  Functional timing in the parent must hold ``scan_en`` at 0.
- The GDS holds the register files as empty cells.
- Hold inside release 1.0 is +0.8 ps at FF at sign-off (P19), on top of 8 ps
  of hold uncertainty and the 5% derates. A parent that times the block flat,
  with both netlists, may read hold inside it a few ps worse than the block
  alone, and release 1.0 keeps no margin for that. Release 1.1 keeps 6.5 ps.
- ``scan_en`` is timed in the shift mode against both clocks, so the flops
  of chain 20 on ``hclk`` have setup and hold of their own clock (+2,528.8 ps
  and +147.8 ps on release 1.0's database, P20).
