====================================
todorokite-trs design specification
====================================

todorokite-trs stages any-hit texture requests for one shader core. Each cycle
it can take two ray hits from the ray-traversal unit and compute an isotropic
texture gradient for each of them. Lanes that use the same texture handle are
packed into four-slot messages for the texture unit, which answers every
message with one RGBA return. We scatter the returns into per-warp context
banks, and once every lane of a warp has come back the warp drains to the
register file, four lanes a beat. Settings and counters sit behind an AHB-Lite
subordinate on the fabric clock.

The block is hardened as one flat ASAP7 macro, ``todorokite_trs``, at
1.10 GHz. Its targets are the specification's limits, which come from the
partition hand-off sheet and are kept in ``signoff/todorokite_trs.limits.toml``.
Ports, bus layouts, the register map and the outcome of every collision that
can be seen at the ports are given in the todorokite-trs interface
specification.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 909 ps
     - 5 ns
     - Core clock (1.10 GHz). Every unit except the AHB registers.
   * - ``hclk``
     - 2.5 ns
     - 5 ns
     - Fabric clock (400 MHz), asynchronous to ``clk``. AHB registers and
       their side of the crossings.

The functional mode ``func`` runs both clocks at speed. The scan shift mode
``shift`` runs both clocks at 200 MHz. Its constraints leave ``scan_en`` free, so
that its change at the end of shift is timed like data. The constraints
keep the clock names ``clk`` and ``hclk`` in both modes. The core period is
never scaled in the flow, so every run from the first synthesis uses 909 ps.


Units
=====

Every unit is one module in one file under ``rtl/``. SRAMs, clock gates and
synchronizers are only used through their wrappers (``trs_sram_128x64``,
``trs_sram_64x64``, ``trs_clock_gate`` and ``trs_sync``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``trs_intake``
     - Port register for both lanes (a two-beat skid buffer) and the take
       into G1.
   * - ``trs_grad_lane`` (two)
     - Gradient pipeline G1 to G6 with one clock gate per stage. Contains the
       reciprocal ROM ``trs_recip_rom``.
   * - ``trs_stage_rf``
     - Staging file of ``STAGE_ENTRIES`` entries of 88 bits, two write ports,
       four read ports and one clock gate per entry.
   * - ``trs_packer``
     - Four open bins, the closed-bin queue, the staging free list, the tag
       free list with its outstanding vector, and the outstanding limit.
   * - ``trs_msg_out``
     - Message output queue at the east edge. Writes the lane-origin row.
   * - ``trs_ret_scatter``
     - Return port register, tag check, lane-origin read and the four bank
       write pipelines.
   * - ``trs_warp_track``
     - State of the eight warp slots (open or closed, valid mask, lanes
       pending). Tells the drain which warps are ready.
   * - ``trs_drain``
     - Bank reads for one draining warp, two pipeline stages and the drain
       output queue at the west edge.
   * - ``trs_ahb_regs``
     - AHB-Lite subordinate on ``hclk`` with the settings, status and the
       counter read.
   * - ``trs_cdc_config``, ``trs_cdc_counter``
     - Request and acknowledge crossings for the settings and for the counter
       snapshot.
   * - ``trs_counters``
     - Event counters on ``clk``.
   * - ``trs_rst_tree``
     - Registered reset tree of the core.
   * - ``todorokite_trs``
     - Top level.


Forward path
============

A beat is captured in the port register (I0), taken into the gradient lanes,
computed over six stages (G1 to G6), written into the staging file and packed
(P), issued (Q), and read out into the message queue (M). With no stall a beat
moves one stage a cycle. The table gives the edge at which each stage's
registers load, for a beat captured at edge *i*.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Edge
     - Action
   * - I0
     - *i*
     - ``hit_*`` captured in the port register.
   * - G1
     - *i* + 1
     - Beat taken from the port register, warp state updated. Cone product
       t × spread with the BF16 rounding of both operands folded into the
       multiplier, texel scale rounded to BF16, reciprocal ROM read. The
       exponent order of the product against the cone width is worked out
       for each possible carry of the product.
   * - G2
     - *i* + 2
     - Product selected by its carry and aligned with the cone width.
       Scale × reciprocal formed exactly.
   * - G3
     - *i* + 3
     - FP32 add of the cone width and leading-zero count.
   * - G4
     - *i* + 4
     - Sum normalized and rounded to FP32, then to BF16 (the width at the
       hit).
   * - G5
     - *i* + 5
     - Width × (scale × reciprocal). As the lanes enter G6 the packer
       compares their handles with the bins and registers the match.
   * - G6
     - *i* + 6
     - Special cases classified, rounding to FP16.
   * - P
     - *i* + 7
     - Each lane written into a free staging entry and appended to a bin.
   * - Q
     - a cycle after the bin closes, or later
     - Bin issued. Four one-hot read selects and the tag registered, the
       tag marked outstanding, the bin's entries returned to the free list.
   * - M
     - Q + 1
     - Read trees load the message output queue. The lane-origin row is
       registered and written at the tag one edge later.

Intake
------

The port register holds up to two beats, and ``hit_ready`` is a flop that
is high while it has room. It looks at nothing else, so up to two beats are
captured while intake is closed. The oldest beat is taken into G1 only when
the stall is low, intake is open and the warp slot of every valid lane in the
beat is open. Intake is open when the enable is set and the core has taken
its reload since its reset (see Settings, counters and crossings). A beat
that cannot be taken waits at the head of the port register and holds back
the beats behind it.

The warp state is updated at the take, never at capture. A captured beat for
a closed warp slot therefore does not touch that slot's pending count, so the
closed warp can still drain. Once it has drained the slot reopens and the
beat goes on. A beat with no valid lane is taken in order and discarded.

Gradient lanes and the stall
----------------------------

The two lanes run in lockstep. The whole pipeline and the take from the port
register stall together on one registered stall. The stall is high in a
cycle that starts with fewer than two free staging entries. It is computed at
the previous edge from the free count, less the lanes written at P, plus the
entries freed by that edge's issue. A stage's clock gate is enabled only when
the pipeline advances and the stage's input is valid, and the valid bits run
on the free clock with a synchronous reset.

The packer's handle match is registered at the edge that moves the lanes into
G6, against the bins as they stand after that edge. A bin that opens at that
same edge is compared lane to lane. The match bits hold during a stall. No
bin can open without a lane at P, so a close is the only bin change that a
waiting lane can miss, and at P a match counts only for a bin that is still
open and has neither aged out nor been flushed. A lane that waits in front of
P therefore never joins a bin that closed while it waited.

Staging file
------------

The staging file holds ``STAGE_ENTRIES`` entries (20 built, 12 to 20
allowed) of 88 bits, in flops behind one clock gate per entry.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - u
     - Interpolated u, FP32, as received
   * - [63:32]
     - v
     - Interpolated v, FP32, as received
   * - [79:64]
     - gradient
     - Result of the gradient lane, FP16
   * - [82:80]
     - warp
     - Warp slot of the lane
   * - [87:83]
     - lane
     - Lane number within the warp

Lane 0 writes through port 0 into the lowest free entry and lane 1 through
port 1 into the highest, both at the P edge. An entry's clock gate is enabled
only in a cycle where a write port names it. Read port *s* serves message
slot *s*. Each read port is an AND-OR tree over all entries, driven by a
one-hot select that Q registers (all zero for an empty slot). The two write
ports never name one entry in the same cycle, and an assertion checks it.

Packer rules
------------

A lane is at P in a cycle where the stall is low and G6 holds a valid lane.
The packer keeps four bins, each open for one handle with four slots, and a
lane always takes slot (lane number mod 4). The bin's age is the number of
cycles since the cycle in which it opened, counted in every cycle, stalled or
not. In each cycle the packer applies these steps in order.

1. Closes at the start of the cycle. Every open bin whose age is at least
   max(1, age limit) closes. The age compare is registered, so it uses the
   limit of the previous cycle, and a new age limit applies one cycle after
   the core takes it. Every open bin closes while the enable is low (flush).
   The early close below can close the oldest bin. A bin closed in this step
   is a miss for the lanes of this cycle.
2. Lane 0, then lane 1, so that lane 1 sees lane 0's update. A lane 1 with
   lane 0's handle goes to lane 0's bin.

   a. If an open bin has the lane's handle and the lane's slot is free, the
      lane is appended.
   b. If an open bin has the lane's handle and the slot is taken, that bin
      closes (conflict) and opens again for the handle with this lane.
   c. If no open bin has the handle, the lowest free bin opens with this
      lane. With four bins open, the oldest closes first (eviction) and opens
      again for the lane.
   d. A bin whose four slots are full closes at once, so the next lane with
      that handle misses.

3. Bins are ordered by the cycle in which they opened. Within one cycle,
   lane 0's bin is older than lane 1's.

The early close keeps a small staging file moving. At the start of a cycle in
which the stall is high and no entry is in a closed bin, the oldest open bin
closes. The condition is registered a cycle ahead, and the close happens only
in stalled cycles, when no lane is at P. Take 12 entries and a warp whose
lanes 0 to 2 use handle A, 3 to 5 use B, 6 to 8 use C and 9 to 11 use D.
The slots do not clash, so after six beats four bins hold three lanes each
and every entry is in use. Without the early close no lane could reach P
until a bin aged out, although the message port is idle. With it, bin A
closes, issues and frees three entries, and intake goes on, though at about
half the lane rate (see Sizes and margins). With 16 entries or more the open bins
hold at most 12 lanes, because a full bin closes at once, so a stall always
finds entries in a closed bin and the early close never fires.

A closed bin waits in the closed-bin queue, which is ``STAGE_ENTRIES`` deep
and so can never overflow. Every close takes the next sequence number, and
bins issue in sequence order. Closes made in one cycle are numbered in this
order: the start-of-cycle closes (age, flush and early) by bin number, then
lane 0's close, then lane 1's. Up to five bins can close in one cycle. The
head issues when it closed in an earlier cycle, the message output queue has
room for it (counting messages already in Q and M), a tag is free, and fewer
messages are outstanding than min(limit, 128). The limit takes values 0 to
255, and 0 stops issue. Tags are taken lowest free first. A message is
outstanding from the Q edge until its return passes the tag check.

At Q the issue registers the four read selects and returns the bin's entries
to the free list at the same edge. This is safe because the read at M cannot
fail, and a lane that is given one of these entries writes it at the M edge at
the earliest, when the read trees have already delivered the old contents.

Message output
--------------

At M the four read trees load one entry of the message output queue. The
lane-origin row {valid, lane, warp} of each slot is registered at M and
written at the message's tag one edge later. The queue holds
``MSG_QUEUE_ENTRIES`` = 3 messages, and ``msg_*`` leave from its head, which
is a register. ``msg_ready`` feeds only the queue's pop logic. The issue
learns of a pop from a flop (``msg_pop``) in the cycle after the transfer and
can reuse the place in that same cycle, so the queue still carries one
message a cycle.


Gradient
========

The gradient of a lane is the cone width at the hit, times the texel scale,
over \|n·d\|. It is defined bit for bit by the procedure below, and the
reference model in ``model/`` implements exactly this procedure. The
reciprocal ROM ``trs_recip_rom`` and the gradient test vectors are generated
by that model.

We use these conventions. RNE is rounding to nearest with ties to even. Every
FP16 or FP32 input whose exponent field is 0 reads as a zero of the same sign
(denormals are zero). Every intermediate FP32 result whose exponent after
rounding is below the normal range is flushed to a zero of its sign, and one
above the range becomes an infinity of its sign. The sign bit of \|n·d\| is
ignored.

1. Round the operands. tb = BF16(t), ab = BF16(F32(spread)),
   sb = BF16(scale), and w0 = F32(width), where F32 is exact conversion from
   FP16. BF16(x) adds 0x7FFF plus bit 16 of x to the FP32 bit pattern and keeps
   the upper 16 bits. A carry out of the largest finite value gives infinity.
   A NaN stays a NaN.
2. Cone product. c = tb × ab, exact (8-bit by 8-bit significands), then
   flushed or overflowed as above.
3. Width at the hit. w = c + w0, an IEEE FP32 add with RNE. An exact zero
   sum is +0 unless both operands are −0.
4. wb = BF16(w).
5. p = wb × sb, exact (16-bit significand), flushed or overflowed.
6. Reciprocal. r = RECIP(\|n·d\|), a BF16 value. Let e be the 5-bit exponent
   field and m the 10-bit fraction of \|n·d\|.

   - e = 0 (zero or denormal) gives r = +infinity.
   - e = 31 and m = 0 (infinity) gives r = +0.
   - e = 31 and m ≠ 0 gives a NaN.
   - Otherwise idx = m[9:2], and r has sign 0, BF16 exponent field 141 − e
     and fraction T[idx] − 128, so r = 2^(14 − e) × T[idx] / 128.

7. g = p × r, exact (24-bit significand), flushed or overflowed.
8. Result. Round the significand of g to 11 bits with RNE (a carry may raise
   the exponent). Then an unbiased exponent above 15 gives an infinity
   (0x7C00 with the sign), and one below −14 gives a zero of the sign, so FP16
   subnormals are flushed. An infinite g gives an infinity of its sign.

A NaN at any input, and every inf × 0 or inf − inf on the way, gives 0x7E00
(the canonical FP16 NaN). NaN propagates through every step.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input case
     - Result
   * - Any NaN input
     - 0x7E00
   * - \|n·d\| zero or denormal, p finite and nonzero
     - Infinity with the sign of p
   * - \|n·d\| zero or denormal, p zero
     - 0x7E00 (inf × 0)
   * - \|n·d\| infinite, p finite
     - Zero with the sign of p
   * - \|n·d\| infinite, p infinite
     - 0x7E00 (inf × 0)
   * - t infinite and spread zero
     - 0x7E00 (inf × 0 in step 2)
   * - c and w0 infinities of opposite sign
     - 0x7E00 (inf − inf in step 3)
   * - Rounded result below 2^−14 in magnitude
     - Zero with the sign of g
   * - Rounded result at or above 2^16
     - Infinity with the sign of g

Reciprocal table
----------------

The table T has 256 entries, indexed by the upper eight fraction bits of
\|n·d\|.

   T[idx] = min(255, RNE(65536 / (256 + idx + 0.5)))

Each entry is an integer from 128 to 255, and the ROM stores the 7-bit
fraction T[idx] − 128. No entry falls on a tie. The first entries are 255,
255, 254, 253 and the last are 129, 129, 128, 128. Entry 0 is clamped from
256 to 255, so \|n·d\| = 1.0 gives r = 0.99609375 and not 1.0.

Worked example
--------------

Take t = 10.0 (0x41200000), spread = 0x1419 (about 0.001), width = 0x211F
(about 0.01), \|n·d\| = 0x3800 (0.5) and scale = 3.0 (0x40400000).

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Step
     - Value
     - Bits
   * - tb
     - 10.0
     - BF16 0x4120
   * - ab
     - 0.00099945068359375
     - BF16 0x3A83
   * - c
     - 0.0099945068359375
     - FP32 0x3C23C000
   * - w
     - 0.01999664306640625
     - FP32 0x3CA3D000
   * - wb
     - 0.02001953125
     - BF16 0x3CA4 (rounded up)
   * - p
     - 0.06005859375
     - FP32 0x3D760000
   * - r
     - 1.9921875
     - BF16 0x3FFF (e = 14, idx = 0, T = 255)
   * - g
     - 0.11964797973632812
     - FP32 0x3DF50A00
   * - result
     - 0.11962890625
     - FP16 0x2FA8

A second case shows the table's clamp. With t = 2.0, spread = 0.5, width = 0,
\|n·d\| = 1.0 and scale = 1.0, the result is 0x3BF8 (0.99609375).

Order of operations in the lanes
--------------------------------

The lanes form scale × reciprocal in G2 and multiply the width by it in G5,
which reorders steps 5 and 7. Every product is exact, so the bits
are the same. The flush or overflow of p only decides between a NaN and a
zero or infinity when r is zero or infinity, and for that case G2 passes the
scale alone, so G6 sees the exact range. The FP32 add of step 3 can never
leave the normal range (a cancellation leaves at least 2^−30), so G3 has no
flush logic. The lanes match the model bit for bit on 4,000 vectors.

Depth of the gradient lanes
---------------------------

The reference document "Total Power-Optimal Pipelining and Parallel
Processing under Process Variations in Nanometer Technology" (sections 4 and
6) shows that at a fixed throughput each added stage costs flip-flop power
that grows faster than linearly, and that path-delay spread grows as stages
get shallower. Its best logic depth is about 12 FO4. Our supply is fixed and
the parallel width is fixed at two lanes by the partition hand-off sheet, so
a deeper pipeline buys no voltage. We therefore use the fewest stages that
close 909 ps at the slow corner with margin, which is six (see Sizes and
margins). Each stage holds about 27 FO4, more than twice the document's best
depth, so the spread penalty of shallow stages does not arise. Because the
staging entries are taken at P, the depth does not change the entry count.


Return path
===========

The texture unit sends one return for each message, in any order, with no
ready. The outstanding limit is the texture unit's credit, and every
outstanding message already owns its lane-origin row and its bank rows, so a
return can always be taken.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - 0
     - ``ret_*`` captured in the port register (arrival).
   * - 1
     - Tag checked against the outstanding vector in the cycle before this
       edge. A tag that is not outstanding is dropped and counted. Otherwise
       the tag's outstanding bit clears and the lane-origin table is read at
       ``ret_tag``.
   * - 2
     - For each slot, {warp, lane group, valid} and the slot's 64 bits of
       RGBA registered next to its bank.
   * - 3
     - Bank *s* written at row {warp, lane[4:2]} for every valid slot *s*,
       with the write mask tied to all ones. Pending counts of the warps fall
       by one per lane written.

A repeated return in the cycle after the first finds its tag already free
and is dropped. Bank *s* holds lane 4g + *s* of each warp at row
8 × warp + g, which is why a lane takes slot (lane number mod 4). An RTL
assertion checks on every return that its banks are written at most four
edges after arrival.


Drain
=====

A warp slot can drain when it is closed (``hit_eow`` taken on its last lane),
no lane is pending and it is not already draining. The drain serves one warp
at a time. In a cycle with no warp draining it picks the first drainable warp
from its round-robin pointer, which then moves past that warp. In the
following cycles it reads lane groups 0 to 7 from all four banks at row
{warp, group}, one group a cycle, and sends four lanes a beat with their
mask. ``drn_last`` marks group 7. There is one pick cycle between two warps.
The slot reopens, with its mask cleared, at the edge that reads group 7 from
the banks, and a beat for that slot can be taken in the next cycle.

A bank read cannot be held, so a read is issued only while fewer than five
beats are held (issued and not yet sent). The queue holds five beats, the
head register and four more. A lane that was not submitted is sent as zeros
with its mask bit low, because its bank row may still hold an older warp's
data.


Settings, counters and crossings
================================

The settings (enable, age limit and outstanding limit) live in
``trs_ahb_regs`` on ``hclk``, and the core uses its own copy of them. They
cross to ``clk`` through a four-phase request and acknowledge handshake. The
``hclk`` side loads its hold registers and raises the request only when the
request and the synchronized acknowledge are both low. The hold registers have
no reset and load only when a send starts, so their data is stable whenever
the core samples it. The core takes a send at the rising edge of its
synchronized request, and its acknowledge is a flop copy of that request with
no reset. A core reset therefore only stops the capture and never breaks the
handshake, and a send that arrives while the core is in reset is acknowledged
and dropped. ``hresetn`` clears the request. No send starts in the first two
``hclk`` cycles after ``hresetn``, because the acknowledge of a withdrawn send
can still be on its way through the synchronizer and would be taken for the
next one.

Every send carries all three settings. A send starts in three cases:

- after an AHB write to CTRL, AGE or OUTLIM,
- two ``hclk`` cycles after ``hresetn`` ends,
- while the core's reload request is set.

A cause that arrives while a send is in flight leads to one more send after
it, loaded from the registers as they then stand. The core therefore always
ends with the registers' latest values.

A core reset sets the reload request, which is synchronized into ``hclk`` and
read as STATUS bit 0. Every send carries a reload mark, the synchronized
request as it stood when the send started. The core clears the request when
it takes a marked send, and intake stays closed while the request is set, so
intake opens only on a send that the ``hclk`` side started while it saw a
reload request.

A counter read on AHB requests a snapshot from the ``clk`` side through a
second handshake of the same kind and holds ``ahb_hreadyout`` low until it
returns. The snapshot register has no reset and loads only at a new request.
While STATUS bit 0 is set, a counter read completes at once with zero data. A
counter read that is already waiting when the core resets completes through
the handshake with its snapshot, which holds either the value before the
reset or zero. The counters are updated one ``clk`` cycle after their events,
because the events are registered ahead of the adders.

Five signals cross between the domains, each through ``trs_sync``: the
settings request and acknowledge, the reload request, and the counter request
and acknowledge. Apart from these only the held settings and the snapshot
cross, and they are stable whenever they are sampled.

Disabling the stager closes intake after the current beat and flushes the
open bins. Lanes already in the gradient lanes still reach P and are issued.
Returns and drain go on.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 18 32

   * - Use
     - Macro
     - Count
     - Size
     - Wrapper
   * - Lane-origin table, 128 × 64
     - ``fakeregfile_128x64``
     - 1
     - 8.36 × 33.6 um
     - ``trs_sram_128x64``
   * - Context banks, 64 × 64
     - ``fakeregfile_64x64``
     - 4
     - 8.36 × 28.0 um
     - ``trs_sram_64x64``

Both macros are 1R1W with ``rclk`` and ``wclk`` taken from ``clk``. The
lane-origin row of a tag holds slot *s* in bits [9s + 8 : 9s] as {valid,
lane[4:0], warp[2:0]}, and bits [63:36] are zero. A context bank row holds one
lane's 64-bit RGBA.

The kit's macros are used in place. The kit's Verilog for them has the wrong
ports, so ``sim/`` holds our own models, written from the LEF's pins and the
Liberty. Read data changes after the rising ``rclk`` edge that samples
``ren_in`` high and holds until the next read. The Liberty is a single typical
view, so the macros carry a 10% timing derate at every corner, and every figure
that depends on them is marked as an estimate. Their signal pins are all on
the west edge of the macro on M4, and each input needs hold buffering at the
fast corner.

The Liberty charges energy on every edge of ``rclk`` and ``wclk``, so the
wrappers gate ``rclk`` with the read enable and ``wclk`` with the write
enable through ``trs_clock_gate``, with ``scan_en`` as test enable. A read and
a write of the same row in one cycle never happen by design, and an assertion
in each wrapper checks it.


Reset
=====

Both resets are active low, can be asserted at any time and are deasserted
synchronously to their own clock. They are timed as inputs of their clocks and
drive synchronous resets, because no ASAP7 scan flop has an asynchronous one.
Only control state is reset (valid bits, counters, state machines). Pipeline
payloads, queues and the macros are not.

Core reset
----------

``rst_n`` is registered at the pin and passes two more flops of the reset
tree, three in all, before it becomes the core's reset. Let A be the first
``clk`` edge that samples ``rst_n`` low. The core runs on through edges A + 1
and A + 2 and is cleared at A + 3. Everything in flight in the core is then
lost: beats in the port register and the gradient lanes, staging entries,
open and closed bins, queued messages and drain beats. Every tag becomes free,
every warp slot opens with nothing pending, the counters clear, and the core's
copy of the settings is dropped. ``rst_n`` also resets the ray-traversal unit,
the texture unit and the register file, so no return for an old tag arrives
afterwards. A stray one would be dropped by the tag check anyway.

Let R be the first ``clk`` edge that samples ``rst_n`` high. The core's
reset falls after edge R + 2, and its flops run from edge R + 3. ``hit_ready``
is high after that edge, so the first hit is accepted at edge R + 4. The port
register can hold two beats, but none is taken into G1 until the core has
taken its reload. The core can take a send from edge R + 3, and in the unit
test intake opened 3 to 24 ``clk`` cycles after R. A return is captured from
edge R + 3 on, and until a message has issued it is a stray. ``msg_valid``
and ``drn_valid`` stay low until traffic has passed the intake.

A core reset does not touch the ``hclk`` side. The registers keep their
values and AHB transfers go on. STATUS bit 0 sets 2 to 3 ``hclk`` cycles
after the core enters reset and stays set until the core has taken its
reload, and counter reads in that time complete at once with zero data. A
write made during the core reset is sent once the core is out of reset.

If the core is reset again while the reload for an earlier reset is in
flight, that reload can serve the new reset. Intake then opens with the
settings it carried, and a write made after it started follows in one more
send.

Fabric reset
------------

``hresetn`` resets the ``hclk`` flops directly, with no synchronizer,
because a synchronizer would keep the subordinate in reset for two more edges
and drop the first transfer. From the first ``hclk`` edge that samples
``hresetn`` low, ``ahb_hreadyout`` is high and ``ahb_hrdata`` is zero, and an
AHB transfer in progress is abandoned. Let H be the first ``hclk`` edge that
samples ``hresetn`` high. An address phase sampled at edge H is taken.

The first edge that samples ``hresetn`` low also returns the registers to
their reset values and clears the settings request. The core keeps running on
its old settings throughout. Two ``hclk`` cycles after H the ``hclk`` side
starts the send of its reset settings (enable 0, age limit 16, outstanding
limit 128). When they arrive the core closes intake and flushes its open
bins, as for any disable, and every lane already taken is still issued,
returned and drained. A send that was in flight when ``hresetn``
was asserted either completes with the values it carried or is lost. In both
cases the reset settings follow. Counters are on ``clk`` and keep counting.


Floorplan
=========

The core is a rectangle 1.3 wide to 1 tall. The forward path runs from west
to east along the south half and the return path from east to west along the
north half. The north edge has no pins, so the five macros sit flush against
it, in their own orientation so that their pins face west, with 8 um channels
between them.

::

                           north: no pins
    +-------------------------------------------------------------+
    | drain    | bank 0 | bank 1 | bank 2 | bank 3 | LOT | return |
  W | drn_*    |     macros, pins facing west          |  ret_*   | E
    |----------+---------------------------------------+----------|
    | intake   | gradient   | staging   | packer, tags | message  |
    | hit_*    | lanes 0, 1 | file      |              | msg_*    |
    +-------------------------------------------------------------+
           south: ahb_*, clk, hclk, rst_n, hresetn, scan_*

The lane-origin table (LOT) sits at the east end of the macro row next to the
return port. The staging file sits in the middle of the south band under a
lower local density, because its read trees are the most congested logic, and
the packer loop is kept compact beside it. The AHB registers sit south of
centre. Pins, macros and density screens are placed by script and found by
query.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Ports
     - Inputs
     - Outputs
   * - West
     - ``drn_*`` on the upper part, ``hit_*`` on the lower part
     - 406
     - 269
   * - East
     - ``ret_*`` on the upper part, ``msg_*`` on the lower part
     - 265
     - 348
   * - South
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - 74
     - 55
   * - North
     - none
     - 0
     - 0


Clocking and power
==================

``clk`` enters from the south edge. Its tree is built over the register tree,
and the SRAM clock pins hang on that same tree behind their wrapper gates, so
that their arrivals match the flops that feed them. The core has three kinds
of clock gate, all ``trs_clock_gate`` with ``scan_en`` as test enable: one per
staging entry, one per gradient stage, and one on each SRAM clock pin.
``hclk`` drives only the AHB registers and the ``hclk`` side of the crossings.
The crossings are bounded by a maximum delay in the constraints, and their hold
checks are removed, because their data is held stable across the handshake.

M1 and M2 carry the rails. Straps on the middle layers connect down to the
rails and run over the macros, whose supply pins are on M4. M8 and M9 carry
only power, including the block's supply pins, from which the static drop is
measured. Signal routing stops at M7.


DFT
===

Scan uses muxed flops (``SDFH*``), swapped in and stitched by location by the
project's OpenDB scripts. Chains never mix clocks. Chains 0 to 19
(``scan_in[19:0]``, ``scan_out[19:0]``) are on ``clk`` and chain 20 is on
``hclk``, each under about 500 flops. About 9,600 flops are on ``clk``, so
sixteen chains would hold about 600 each, and we use twenty. While shifting, ``scan_en`` is high, every
clock gate is open through its test enable, and both clocks run at 5 ns. No
chain ends on a synchronizer's first stage.

The tester changes ``scan_en`` between the last shift edge and capture, so it
must reach all of about 10,000 scan flops and clock gates within one 5 ns
cycle. The ``shift`` constraints time it from the tester's budget (2.0 ns input
delay, 0 ns hold) to every ``SE`` pin, at SS for setup and at FF for hold, and
the flow repairs hold on these paths with the functional ones after the clock
tree. Placement gives ``scan_en`` a buffer tree of its own. The loads are split
by recursive bisection into equal groups of at most 32, each driven by a
``BUFx4`` at its centre, the leaf buffers likewise into groups of at most 12
under a ``BUFx8``, and those into groups of at most 6 under a ``BUFx12``. Left
to the placer's own repair, the net became a chain of 670 buffers, 45 deep
(P15), with 2.3 ns of delay at SS and 95 um² of cells. The macros are not scanned. In the
RTL the scan ports are present with ``scan_out`` tied low.


Sizes and margins
=================

Staging entries
---------------

The entry count must carry two lanes a cycle (design review DR-1). A lane takes
its entry at P and gives it back when Q registers the read selects, and the
stall of the next cycle already counts it free. Take a warp of one handle in
lane order. Lanes 0 and 1 are written at edge *p*, lanes 2 and 3 fill the bin
at *p* + 1, and Q frees all four at *p* + 2, so a lane at P in the next cycle
can write one of them at *p* + 3. At most four entries are then in use at the
start of a cycle, and with the two that the stall keeps free, six entries
carry this warp at the full rate.

The rest of the file holds bins that wait for partners when many handles are
live, and there the entry count sets the lane rate as well as the packing
density. With 12 or 13 entries, traffic with four live handles often holds
every entry in open bins, and only the early close frees them, in stalled
cycles. On four-handle traffic 48 warps took these cycle counts in
simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``STAGE_ENTRIES``
     - Cycles for 48 warps
   * - 12
     - 1,771
   * - 13
     - 1,531
   * - 16
     - about 820
   * - 20
     - about 820

On this traffic every size from 16 entries up carries the full rate. With four
handles drawn at random, 16 to 19 entries can still lose a cycle in a warp, so
only the 20 entries built carry the full rate in every case. At the first
synthesis 12, 16 and 20 entries gave 41,501, 44,432 and 47,632 cells, about
780 cells an entry. We build 20 entries, because that is the size nearest the
planned 50,000 placed cells and more bins can then wait for partners when many
handles are live, which raises the packing density.

Message output queue
--------------------

Issue counts free queue entries including messages already in Q and M, so no
message reaches M without a place to go (DR-2). A message that leaves at edge
*t* frees its entry, ``msg_pop`` reports it in the next cycle, issue uses it
at once and registers Q at *t* + 1, M loads the queue at *t* + 2, and that
message can leave at *t* + 3. The loop is three cycles long, so one message a
cycle needs at least three entries.

Drain output queue
------------------

Reads are issued only against free queue space, counting reads in flight
(DR-5). A read issued in cycle *n* is at the bank outputs after edge *n* + 1,
in stage 1 after *n* + 2 and in stage 2 (where masked lanes are zeroed) after
*n* + 3, and the head register loads it at *n* + 4. It can leave at the end of
cycle *n* + 4, and its place is free for a new read in cycle *n* + 5. The loop
is five cycles, so one beat a cycle needs five beats of queue. A warp then
drains in eight consecutive beats while ``drn_ready`` is high, and the next
warp follows after one pick cycle. A two-beat queue would give two beats every
five cycles, 20 cycles a warp against 16 for intake.

Gradient stages
---------------

At the slow corner an ``INVx1`` driving four ``INVx1`` in the LVT Liberty takes
22.3 ps (24.4 ps rise, 20.3 ps fall). The whole gradient chain is about 160
FO4. Each stage also pays the scan flop's 78 ps clock-to-output, 25 ps setup
and 27 ps setup uncertainty, and we budget the 5% derate as 5% of the period
(45 ps).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Per stage
     - Five stages
     - Six stages
   * - Logic
     - 32 FO4, 714 ps
     - about 27 FO4, 595 ps
   * - Clock-to-output, setup and uncertainty
     - 130 ps
     - 130 ps
   * - Derate
     - 45 ps
     - 45 ps
   * - Left for wire (909 ps less the above)
     - about 20 ps
     - about 140 ps

Five stages leave almost nothing for wire (DR-9), so repair would spread SLVT
through both lanes. Six stages leave room for wire and for the operands that
arrive from the west edge, and keep the lanes in LVT. Unit synthesis of one
lane at the slow corner in LVT with ideal wires gives 4,564 cells and 903
flops, with at least 84 ps of slack in every stage.

Return bound
------------

The banks are written three edges after arrival, and the partition hand-off
sheet allows four. The cycle from edge 1 to edge 2 carries the lane-origin read
and about 65 um of wire to the farthest bank (about 330 ps). The spare edge is
kept for a repeater stage if the floorplan needs one.

A message's lane-origin row must be written at least two edges before its
return can be read. The row is registered at the edge that loads the message
queue and written one edge later, which is also the earliest edge at which the
message can leave. Its return can be captured one edge after that and is read
at the next edge. The write therefore leads the read by the two edges needed.

SRAM power
----------

The Liberty charges 1.345 pJ on each rising and falling edge of ``rclk`` and
``wclk``. With free-running clocks one macro would take 1.345 pJ × 2 edges × 2
clocks × 1.1 GHz = 5.9 mW, and the five macros 29.6 mW. With the gated clocks
(DR-10) this energy is spent only in cycles with an access. The grid over the
macro row is sized for the Liberty power at full activity plus the 1.5 mW that
the specification's limits count for each SRAM in the static IR drop, 7.4 mW a
macro and 37 mW for the row. The limit is 2% of 0.63 V per rail (12.6 mV).

Outline
-------

Until RTL freeze the core is sized from the synthesized cell area plus the
macros at about 50% utilization. Scan flops, taps, the clock tree, hold buffers
and repair add 8 to 24% of cell area after synthesis, so an outline drawn at
56% of the synthesized area would end between about 56% × 1.08 = 60% and 56% ×
1.24 = 69%. At freeze we therefore fix the outline from the first routed design
(DR-11), so that the final layout measures 56%.

   core area = (routed cell area + 1217.2 um²) / 0.56

   width = sqrt(1.3 × core area), height = sqrt(core area / 1.3)

The 1217.2 um² are the five macros (4 × 234.08 + 280.896 um²). Width and
height are rounded to the placement grid, and the die area then joins the
specification's limits.

The first routed design (run P5) has 8,256.6 um² of standard cells and taps,
so the core needs 16,917.5 um². The core height must stay a whole number of
eight rows (2.16 um), which keeps the north core edge, and the macro pins, on
the M4 track grid. That moves the area in steps of about 3%, so we take the
next height up, fix the die at 1.3 to 1 around it and then narrow the core to
the needed area. The east and west margins come out 3.348 um wide, against
2.16 um on the north and south. ``scripts/outline.py`` makes this computation.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 154.440 x 118.800 um (18,347.5 um²), aspect 1.3000
   * - Core
     - 147.744 x 114.480 um at (3.348, 2.160), 16,913.7 um²
   * - Utilization at P5's cell area
     - 56.01%

Utilization windows
-------------------

The own check holds the final layout to 55.5% to 56.5% of the core, standard
cells, taps and macros counted together. CI sees the design only at global
placement, before the tie cells, port buffers, scan-enable tree, repair, clock
tree, hold buffers and ECO add their area. The released design measures
51.38% there (P33) and 56.07% on its final layout (P19), so the steps after
global placement add 4.69 points. CI and ``make check-floorplan`` therefore
hold the design at global placement to the final window less 4.69 points,
rounded to a tenth of a point: 50.8% to 51.8%. A design outside it ends
outside the final window unless the later steps add less than they did for
the released design. A fifth more standard-cell area, for example, reads
about 60% at global placement.

Flow margins
------------

On P7 the global-route estimates read about 15 ps better than the extracted
routed design, both for setup and for hold at the register files' inputs. The
repair after global routing therefore aims at 25 ps of setup slack, and gives
the register files' clock pins 15 ps of hold uncertainty on top of the 8 ps of
the constraints. Both exist only inside the flow. Slew and capacitance are
repaired 20% and 10% inside their limits, because P7's one slew miss lay on a
long repair net that the estimates passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup aim
     - Hold aim
   * - Placement and clock tree
     - 0 ps
     - 5 ps
   * - Global route
     - 25 ps
     - 5 ps, 15 ps more at the register files
   * - ECO on extracted parasitics
     - 5 ps
     - 5 ps

The ECO makes threshold swaps alone where they can close the design, which
keeps every wire. That is the case when setup misses by at most 10 ps (P7's
swaps recovered 14 ps) and hold, slew and capacitance are met. Otherwise it
first adds buffers and routes every signal net again from the kept guides.

Before that repair, buffer nets are split in two at the median of their
loads, with a clone of the buffer driven from the same input, and each buffer
is placed at the centre of its half. A net is split when its slowest load
reads over 256 ps on the extracted routed wires (the 0.32 ns limit less the
20% margin), which the global-route estimates of ``repair_design`` can pass,
or when it has more than 64 loads. The second rule exists because the ECO's
new route moves the slew of large nets a long way. P8's ``net4790`` (one BUFx8
to 96 gates) read 190 ps on the routed wires and 0.334 ns after that route,
and P12's ``net4075`` (110 loads) went from 252 ps to 0.333 ns. A smaller net
that comes out slow only after the route is not split. A slew stage after
the ECO then gives the driver of any net still over the limit its SLVT twin,
which keeps every wire (one swap on P15, where two split buffers had loaded
their source net to 323.9 ps).

The ECO and the final stage read the constraints again once the extracted
parasitics are in. The port budgets count from the registers' mean clock
arrival as the SDC finds it when read, and found on estimated wires it sat
9 ps early on P8, so that the input ports read 9 ps better than at sign-off.

RTL freeze
----------

The RTL is frozen at commit ``f082466``, the last change under ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing
test. Changes to synthesis settings that keep the RTL as it is, such as the
mapping of register arrays to flops before ``synth``, are not RTL changes.


Speed grade 1.20 GHz
====================

Release 1.2 is a 1.20 GHz speed grade of the same block, with an 833 ps core
period. It serves SoCs whose LPDDR5X runs at 9.6 GT/s, where the core clock
is one eighth of the data rate. The grade is release 1.1's RTL (the sources
of ``rtl/`` with the AHB ERROR response of ``eco/trs_ahb_regs.patch`` applied
to a copy, and ``STAGE_ENTRIES`` = 20), implemented again from synthesis and
not by an ECO. It drops in for the earlier releases. The outline (154.440 x
118.800 um), every pin's name, layer and position, the pin order, the macro
positions and the M9 supply pins are release 1.0's, so a parent changes only
its clock and the block's timing model. Releases 1.0 and 1.1 stay as they
are.

The specification's limits for the grade are the sheet's with ``clk`` at
833 ps, kept in ``signoff/todorokite_trs_1200.limits.toml``. The functional
constraints are ``constraints/todorokite_trs_1200.func.sdc``, and the shift
mode reuses ``constraints/todorokite_trs.shift.sdc`` unchanged, because shift
runs both clocks at 5 ns. Sign-off holds the one database to the grade at
833 ps (``signoff/todorokite_trs_1200.toml``) and to the sheet's limits at
1.10 GHz (``signoff/todorokite_trs_1200_sheet.toml``), so one part serves
both speed bins.

Budgets at 833 ps
-----------------

The port budgets stay the sheet's in picoseconds (design review G-1). The
neighbours' paths outside the block are set by their own logic and wires and
do not get shorter when only the clock does. Every path inside the block
therefore loses the whole 76 ps of period, 9.1% of 833 ps. The table gives
each core-clock port group's time inside the block at both periods, which is
the period less the outside budget, and what the 27 ps of setup uncertainty
leave of it at 833 ps.
``rst_n`` and the scan ports keep release 1.0's 455 ps in ``func``, and the
AHB ports stay on ``hclk``.

=====================  =======  =========  =========  ================
Ports                  Outside  At 909 ps  At 833 ps  Less uncertainty
=====================  =======  =========  =========  ================
``hit_*``              410 ps   499 ps     423 ps     396 ps
``drn_*``              500 ps   409 ps     333 ps     306 ps
``msg_*``              360 ps   549 ps     473 ps     446 ps
``ret_*``              360 ps   549 ps     473 ps     446 ps
``rst_n``, ``scan_*``  455 ps   454 ps     378 ps     351 ps
=====================  =======  =========  =========  ================

A register-to-register path has 833 ps less 27 ps of setup uncertainty, the
scan flop's 78 ps clock-to-output and 25 ps setup (``SDFHx1`` in the LVT
Liberty at SS, with 40 ps slews), and 42 ps for the 5% late derate, which we
budget as 5% of the period as under Gradient stages. That leaves 661 ps for
logic and wire, against 734 ps at 909 ps. The gradient lanes keep their six
stages of about 27 FO4, 595 ps of LVT logic at SS, so a stage has about 66 ps
left for wire where it had about 140 ps. An FO4 inverter (``INVx1`` driving
four of its kind) at SS takes 22.3 ps in LVT and 18.2 ps in SLVT, so an SLVT
cell is about 18% faster than its LVT twin of the same footprint.

Crossings
---------

In ``func`` the grade's SDC bounds every path between ``clk`` and ``hclk``
with ``set_max_delay 833``, one core period, where release 1.0 has 909 ps
(G-4). A reused bound of 909 ps would let the held settings arrive up to
76 ps after the edge that loads them. The bound cannot go into the limits,
because sign-off's bar on ``set_max_delay`` applies in every mode and the
shift mode's bound is 5 ns.

Release 1.1 at 833 ps
---------------------

Run P26 timed release 1.1's routed and extracted database at SS with the
grade's constraints (G-3). It fails 1,068 endpoints by -17.8 ns in all, and
its worst path runs from ``drn_ready`` into the drain's head beat at
-56.6 ps, where the same database has +19.4 ps at 909 ps. The drain has the
least time inside the block of any port, and its head beat carries more than
a third of the total. The table sums the failing endpoints by register group.

==========================================  =========  ==========  ==========
Register group                              Endpoints  Total (ps)  Worst (ps)
==========================================  =========  ==========  ==========
Drain head beat                             262        -6,643.2    -56.6
Intake beats                                225        -3,166.5    -35.6
Packer entry sequence                       118        -2,840.2    -46.3
Message register                            168        -1,316.7    -23.6
Warp tracker masks                          65         -652.4      -34.2
Staging entries                             70         -531.4      -22.6
Staging clock-gate enables                  17         -417.6      -41.9
Packer entry state (free, closed, open)     50         -695.1      -36.0
Gradient lanes (G1 to G6 registers)         53         -827.9      -32.3
Counters                                    9          -199.1      -41.6
Other                                       31         -482.9      -37.3
All                                         1,068      -17,773.2   -56.6
==========================================  =========  ==========  ==========

Other holds single registers of the drain, packer and warp tracker and 23
endpoints on cells that synthesis named by number. Group totals are sums of
P26's rounded rows, so they add up to 0.2 ps less than the overall line.

Threshold mix
-------------

The sheet allows SLVT on up to 28% of cells, and release 1.0 uses 2.08%. In
the grade we expect SLVT on the critical cones: the drain's head beat from
``drn_ready``, the intake beats, the packer's entry sequence and state, the
message register, the warp tracker masks, the staging clock-gate enables and
the gradient lanes. Upsizing is ruled out there (G-2). Utilization is held to
the sheet's 56% within the own check's window of 55.5% to 56.5%. Release 1.0
already sits at 56.1% and release 1.1 at 56.3%, which leaves only about
70 um² of cells above release 1.0 (56.5% of the 16,913.7 um² core less
release 1.0's 56.07%). Synthesis, sizing and hold repair must therefore stay
area-neutral. A threshold swap keeps the footprint and costs no area.

What stays and what may change
------------------------------

The outline, the pins, the pin order, the macro positions, the M9 supply pins
and the power grid must not change, and the grid is placed by the same
queries as in release 1.0. The density screens, the use of the macro
channels, placement, the clock tree, the threshold mix and the repair margins
may change. Hold at FF must be at least +5 ps in both modes, as in release
1.1. Static IR drop must stay within 2% per rail at the grade's higher power.
At full activity a macro's clocks now take 1.345 pJ × 2 edges × 2 clocks ×
1.2 GHz = 6.5 mW, and with the 1.5 mW that the limits count, the grid over
the macro row carries 8.0 mW a macro and 40 mW in all, against 7.4 mW and
37 mW at 1.10 GHz.

Flow
----

The grade is built by release 1.0's flow scripts, run with the grade's
settings from ``flow/grade.mk`` into ``build/release_1_2/``. No script is
copied for it.

The grade's settings differ from release 1.0's in the table below. Port
buffers, hold buffers and the scan order change to keep the grade inside the
utilization window, because the first pass at 833 ps with release 1.0's settings (P27)
reached 56.5% at the clock tree, where release 1.0 had 55.8%.

======================  ====================  ===========================================
Setting                 Release 1.0           Grade
======================  ====================  ===========================================
RTL                     ``rtl/``              ``rtl/`` with the ERROR-response patch
Core period             909 ps                833 ps, in synthesis and in the SDC
Functional SDC          ``todorokite_trs``    ``todorokite_trs_1200``
Port buffers            ``BUFx4``             ``BUFx2`` (P29)
Hold buffers            any ``HB`` cell       ``HB1xp67`` only (P30)
Scan order after tree   as stitched           one clock leaf at a time (P35)
Closing ECO             new route of all      setup to 5 ps, hold to 7 ps, route of the
                        nets                  changed nets alone (P27)
Threads                 8                     7, beside release 1.0 in ``make -j2 signoff``
======================  ====================  ===========================================

A port buffer drives one port register or one pin, which a
``BUFx2`` does within the slew limit, and the 1,341 port buffers then take
39 um² less. Before hold repair most hold misses at FF lie within 20 ps,
where one or two ``HB1xp67`` (0.058 um², 10 to 14 ps at FF) do the work of
one ``HB4xp67`` (0.102 um²), the cell that repair picks when every ``HB``
cell is free.

The scan stage stitches the chains by location before the tree exists, so a
chain changes leaf net about every second flop. At FF such a link misses hold
by the skew between the two leaves, which is largest between a gated branch
and a free one, and no link within one leaf missed it on P34's tree. Once the
tree is built the grade therefore takes each chain's flops one leaf net at a
time (``flow/scan_reorder.tcl``). Each chain keeps its flops and both ends, so
the chain list, the lengths and the inversion stay as the scan stage wrote
them. On P35 this doubled the links within one leaf and cut the cell area
after the tree by 118 um², at the cost of 9,500 um of longer scan wires.

Release 1.0's ECO stage lays every signal net again after its buffers, and
on P27 that moved the misses instead of closing them. The grade's closing ECO
uses release 1.1's ECO steps on the routed database. It repairs setup to
5 ps by threshold swaps and pin swaps, and hold to 7 ps with 2 ps of setup
kept, then routes only the changed nets with every other wire kept, in two
rounds. Its setup repair neither removes nor inserts buffers: on a routed
database the repair builds the buffer tree of a buffer's net from the global
route of that net, and where that route does not reach every pin of the net
the tool stops the run (RSZ-0074). The grade holds 5 ps of hold at FF, as release 1.1 does, and the
2 ps above that allow for the new wires.
