=============================
todorokite-trs design review
=============================

The plan was reviewed before any design work, from the partition hand-off
sheet and the plan alone, by working concrete cases through it. Each finding
below was shown with a failing case and fixed in the plan, and the design
specification describes the fixed design. A second reading of the plan added
the cases R2-1 to R2-5. The last column names the testbench run
(``+test=NAME``) or the flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 7 41 8 27 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Staging entries were taken at I0 and given back at M, so each was held
       about ten cycles. With 16 entries intake stalled two cycles in every
       ten, giving 1.6 lanes a cycle and 18 cycles for a 32-lane warp.
     - high
     - Entries are taken at P and given back when Q registers the read
       selects. Intake and the gradient lanes stall together on one
       registered stall. One handle in lane order keeps at most four
       entries in use, and 16 entries carry two lanes a cycle with four live
       handles.
     - workload (``warp_accept_cycles`` at most 16)
   * - DR-2
     - Issue checked only tags and the outstanding limit. With ``msg_ready``
       low for four cycles a third message reached M with no room, its
       entries were freed and its lane-origin row written, and its warps
       never drained.
     - high
     - Issue counts room in a message queue of at least three entries,
       including messages already in Q and M.
     - backpressure
   * - DR-3
     - The handle compare at G4 was two updates old. One beat evicted a bin
       and reopened it for handle H, and the next beat appended to it on its
       stale match, so its lanes were sent with handle H.
     - high
     - The compare is made as lanes enter G6, against the bins as they stand
       after that edge, and registered. At P a match counts only for a bin
       that is still open and has not aged out or been flushed.
     - handles
   * - DR-4
     - The correction covered only appends. A bin that closed by age in the
       same cycle took two more lanes after it had entered the closed-bin
       queue, and those lanes were never issued. An age-limit change or a
       disable flush closes all four bins at once.
     - high
     - Every close of the cycle (full, age, conflict, eviction, flush)
       counts as a miss.
     - age_flush
   * - DR-5
     - A two-beat drain buffer behind a five-cycle loop gave two beats every
       five cycles. A warp took 20 cycles to drain against 16 to enter, and
       the warp slots filled up.
     - high
     - The drain output queue holds at least five beats, counted by the read
       issue.
     - workload (``drain_cycles`` at most 8), backpressure
   * - DR-6
     - After ``rst_n`` alone every tag was free. A late return for an old tag
       arrived after the tag was issued again, was written into the new
       message's lanes, underflowed a pending count and freed the tag early.
     - high
     - An outstanding vector drops and counts every return whose tag is
       free. ``rst_n`` also resets the texture unit.
     - stray_return, core_reset
   * - DR-7
     - ``rst_n`` alone reset the core's settings while the registers kept
       theirs, with no send pending. A counter read during a long core reset
       held ``ahb_hreadyout`` low throughout.
     - high
     - A core reset sets a reload request, and intake stays closed until
       the core takes a send that the ``hclk`` side started while it saw the
       request. The request crosses into ``hclk`` as STATUS bit 0, and
       counter reads while it is set complete at once with zero.
     - core_reset, registers
   * - DR-8
     - ``hresetn`` through a two-flop synchronizer kept the subordinate in
       reset for two more edges, so the first write after reset completed
       with OKAY and was lost.
     - high
     - ``hresetn`` resets the ``hclk`` flops directly. ``rst_n`` passes a
       registered tree, and every core port stays closed until it releases.
     - fabric_reset, core_reset
   * - DR-9
     - The slow-corner LVT FO4 is 22.3 ps, not 20 ps. Five stages of 32 FO4
       need 714 ps of logic and leave about 20 ps of the 909 ps for wire, so
       repair would spread SLVT through both lanes.
     - medium
     - Six stages of about 27 FO4 (595 ps), leaving about 140 ps.
     - gradient, placed timing at SS in runs/
   * - DR-10
     - The SRAM Liberty charges 1.345 pJ on every ``rclk`` and ``wclk``
       edge, about 5.9 mW a macro with free-running clocks, on top of the
       1.5 mW that the IR budget counted.
     - medium
     - The wrappers gate ``rclk`` and ``wclk`` with the read and write
       enables. The grid over the macros is sized for the Liberty power plus
       1.5 mW each.
     - sign-off power and IR runs in runs/
   * - DR-11
     - An outline drawn at 56% of the synthesized area ends at about 60 to
       69% once scan flops, taps, the clock tree and hold buffers (8 to 24%
       of cell area) are added.
     - medium
     - The outline is fixed at RTL freeze from the first routed design, so
       that the final layout measures 56%.
     - utilization script on the final layout
   * - R2-1
     - With ``msg_ready`` low and 15 of 16 entries in use, a lane's
       registered match hits bin 0 and the stall holds it in front of P. Bin
       0 closes by age two cycles later. When the stall ends the lane is
       appended to the closed bin, is never issued, and its warp never
       drains.
     - high
     - The registered match holds during the stall. No bin can open without
       a lane at P, so only closes can change, and at P a match counts only
       for a bin that is still open and has not aged out or been flushed.
     - stall_age
   * - R2-2
     - ``hit_ready`` cannot depend on the arriving warp slot. A beat for
       closed slot 3, with four lanes pending, is captured and raises the
       pending count to six. After the four returns two remain, the slot
       cannot drain, the beat cannot enter G1, and intake stops for good.
     - high
     - The warp state is updated when a beat is taken into G1, not at
       capture.
     - slot_reuse
   * - R2-3
     - ``hresetn`` clears a settings request and its data just after launch,
       while the core's synchronizer has already taken the request. The
       core then captures reset values or a mix of old and new bits. A core
       reset can likewise clear a counter snapshot while its acknowledge is
       crossing.
     - high
     - Crossing data registers have no reset and load only for a new
       request, once request and acknowledge are both low. The core's
       acknowledge follows its synchronized request with no reset, and no
       request starts in the first two ``hclk`` cycles after ``hresetn``.
     - fabric_reset, core_reset
   * - R2-4
     - With 12 entries, lanes 0 to 2, 3 to 5, 6 to 8 and 9 to 11 use four
       handles with no slot conflict. Four bins hold three lanes each, no
       entry is free, and no lane can reach P to close a bin, so intake stops
       until the age limit with the message port idle. 13 entries stall the
       same way.
     - medium
     - In a stalled cycle with no entry in a closed bin, the oldest open bin
       closes early. This removes the deadlock, but 12 and 13 entries still
       take about twice as long as 16 on four-handle traffic, so 20 are
       built.
     - forward unit test, ``four-handles`` scenario at 12 and 13 entries
   * - R2-5
     - After ``hresetn`` alone the registers read their reset values while
       the core keeps its old settings, and nothing says when the core gets
       the new ones. A later write of AGE alone could then change the enable
       and the outstanding limit in mid-traffic.
     - medium
     - The ``hclk`` side starts the send of its settings two ``hclk`` cycles
       after ``hresetn`` ends, and the core keeps its old settings until they
       arrive. STATUS bit 1 shows the send.
     - fabric_reset

The same review found these budgets sound as planned: the macro row against
the die, the pins per edge on M4 and M6, the port budgets, the lane-origin
read to the farthest bank (about 65 um, about 330 ps), the 16-to-1 read trees,
SRAM hold at the fast corner and the scan chains at 200 MHz.


Review of the landed design
===========================

A review of what had landed by P15 found these faults. Each is fixed at its
cause, and the last column names the run or test that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 41 8 27 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Both modes held ``scan_en`` by case analysis, so its paths to about
       10,000 scan flops and clock gates were timed in neither mode, though
       it must settle within one 5 ns shift cycle. Placement had strung the
       net on a chain of 670 buffers, 45 deep, with 2.3 ns of delay at SS
       (P15).
     - high
     - The ``shift`` constraints leave ``scan_en`` free with the tester's
       budget (2.0 ns, 0 ns hold), timed against ``clk``. Placement builds a
       four-level buffer tree for it, and hold repair after the clock tree
       covers its paths. The 89 flops of chain 20 on ``hclk`` take the
       crossing bound for setup and have no hold check.
     - P17 sign-off, ``shift`` mode
   * - R3-2
     - The unread-input allowance named ``ahb_hwdata[*]``, which also
       excused bits 7 to 0 that the registers read, so a lost write-data bit
       would have passed.
     - medium
     - The allowance names bits 31 to 8 alone.
     - P17 sign-off, structure
   * - R3-3
     - Coverage was required in CI from RTL freeze, and CI left it out.
     - medium
     - CI's sign-off step runs coverage with the bench and mutants.
     - CI
   * - R3-4
     - Surviving mutant 28 (``count2[7]`` of the width sum stuck at 0) was
       called unreachable on the strength of a proof that was not in the
       repository.
     - low
     - A formal test in CI proves that the mutant never changes the cone
       width at the hit, over every lane input, and shows that its literal
       case is reachable (on a carry out of the sum) and that the proof fails
       with the adder's inputs left free.
     - CI, ``formal width sum``
   * - R3-5
     - Utilization of the final layout was 56.53% against the specification's
       56% with the allowed 55.5% to 56.5% (P15).
     - medium
     - The scan enable tree of R3-1 takes 38 um² of buffers in place of 95.
     - P17 own check (56.1%)


Review of release 1.0
=====================

A review of release 1.0 (P19) found these faults. Each is fixed at its cause
in release 1.1, and the last column names the run or test that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 41 8 27 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - In the ``shift`` mode ``scan_en`` had an input delay against ``clk``
       alone, so its 89 loads on ``hclk`` (chain 20) had only the crossing
       bound for setup and no hold check.
     - medium
     - A second input delay against ``hclk`` (``-add_delay``) gives those
       loads setup and hold of their own clock at SS and FF. On release
       1.0's database they have +2,528.8 ps of setup and +147.8 ps of hold,
       and the rest of the mode is unchanged. The SDC feeds only the views
       and sign-off, so release 1.0's database is unchanged.
     - STA of release 1.0's final database, both corners; sign-off of both
       releases, ``shift`` mode
   * - R4-2
     - Hold at FF was +0.8 ps (``u_intake.beat[0][28]_reg/SI``, fed by a
       flop behind a staging clock gate whose neighbour on the free tree is
       clocked 28 ps later). A parent that times the block flat reads hold
       inside a block a few ps worse than the block alone.
     - medium
     - The ECO's timing step repairs hold at FF with setup kept, and release
       1.1's sign-off holds hold to +5 ps and setup to release 1.0's
       +19.0 ps.
     - Release 1.1 sign-off, ``goals``
   * - R4-3
     - Surviving mutant 105 (``hresetn`` stuck at 1 in the counter crossing's
       start condition) was argued unreachable with no run behind it.
     - low
     - A formal test proves by induction that the mutant never changes the
       crossing's ``read_done`` or ``read_data`` while ``clk`` makes at least
       two rising edges in each ``hclk`` period, and shows that the mutant
       state is reached and that the proof fails with the clocks left free.
       It assumes zero-delay crossing paths and one-cycle synchronizer
       resolution, and does not cover the shift mode, where both clocks run
       at 5 ns.
     - CI, ``formal counter select``


Review of the 1.20 GHz grade
============================

The plan's section on the 1.20 GHz grade (release 1.2) and the grade's limits
were reviewed again against the budgets, from the requirements and the plan
alone. Each finding below is fixed in the plan, the limits or the grade's
constraints, and the design specification gives the fixed budgets under
Speed grade 1.20 GHz. The last column names the run or check that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 7 41 8 27 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The first limits scaled every port budget with the period (410 to
       376 ps, 500 to 458 ps, 360 to 330 ps). A neighbour that keeps the
       410 ps it closed against the sheet, facing a block timed to 457 ps
       inside, needs 867 ps across the intake interface at 833 ps, 34 ps
       more than the period. The drain came out 42 ps short, and the message
       and return ports 30 ps each.
     - high
     - The grade keeps the sheet's port budgets in picoseconds (410, 500,
       360 and 360 ps), and ``rst_n`` and the scan ports keep release 1.0's
       455 ps in ``func``. Every path inside the block loses the whole 76 ps.
     - Sign-off of ``todorokite_trs_1200``, its SDC and slack checks in
       ``func`` at SS and FF
   * - G-2
     - A utilization cap of 57% passed a grade at 56.8%, which fails the own
       check's window of 55.5% to 56.5% around the sheet's 56%. The same
       database could then not be signed off against the sheet's limits, as
       the plan said it would be.
     - medium
     - The grade is held to the sheet's 56% in the same window. Only about
       70 um² of cells are free above release 1.0, so synthesis, sizing and
       hold repair must stay area-neutral.
     - Utilization own check on the grade's final database, and sign-off of
       ``todorokite_trs_1200_sheet``
   * - G-3
     - The gap was given as 8.4% of 909 ps, from estimated wires alone, and
       left out the drain. At 833 ps it is 9.1% of the period. Release 1.1's
       routed worst path (``drn_ready`` into the head beat, +19.4 ps) reads
       about -57 ps, and the lanes' six stages of about 27 FO4 leave about
       66 ps for wire in LVT.
     - medium
     - The plan gives the gap as a share of 833 ps, counts the drain, and
       first asks for a timing of release 1.1's routed, extracted database
       at 833 ps.
     - P26 (endpoints and total slack by group at 833 ps, -56.6 ps worst,
       1,068 endpoints)
   * - G-4
     - The limits did not bound the crossings. An SDC reused with
       ``set_max_delay 909`` between ``clk`` and ``hclk`` would have passed,
       and the held settings could then arrive up to 76 ps after the edge
       that loads them.
     - low
     - The grade's SDC sets the bound at one core period, 833 ps. The limits
       cannot hold it, because sign-off's bar on ``set_max_delay`` applies in
       every mode and the shift mode's bound is 5 ns.
     - The grade's functional SDC (``set_max_delay 833`` both ways, as read),
       and the crossings check of ``todorokite_trs_1200``
