=======================================
todorokite-trs interface specification
=======================================

``todorokite_trs`` has four streaming interfaces on the core clock ``clk``
and one AHB-Lite subordinate on the fabric clock ``hclk``. Hits come in from
the ray-traversal unit and drained lanes go out to the register file on the
west edge. Sampler messages go out to the texture unit and its returns come
back on the east edge. The AHB port, clocks, resets and scan are on the south
edge. This document gives everything that can be seen at these ports, and is
what the testbench is written from.


Ports
=====

Budgets are the functional-mode input and output delays of the
specification's limits, outside the block, against the port's clock. Every
signal port is taken as driven by a ``BUFx2_ASAP7_75t_L`` into 5 fF. The
budget of an interface also holds for its handshake signal in the other
direction, so ``hit_ready``, ``msg_valid`` and ``drn_valid`` come straight
from flops, and ``msg_ready`` and ``drn_ready`` go straight to flops.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 7 45 18

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 909 ps
     -
   * - ``hclk``
     - 1
     - in
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``
     -
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low
     -
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - Fabric reset, active low
     -
   * - ``hit_valid``
     - 1
     - in
     - ``clk``
     - A beat of up to two lanes is offered
     - 410 ps in
   * - ``hit_lane_vld``
     - 2
     - in
     - ``clk``
     - Bit *i* set when lane *i* of the beat is valid
     - 410 ps in
   * - ``hit_eow``
     - 2
     - in
     - ``clk``
     - Bit *i* set when lane *i* is the last lane of its warp
     - 410 ps in
   * - ``hit_data``
     - 400
     - in
     - ``clk``
     - Lane 0 in [199:0], lane 1 in [399:200] (lane record)
     - 410 ps in
   * - ``hit_ready``
     - 1
     - out
     - ``clk``
     - The port register has room for a beat
     - 410 ps out
   * - ``msg_valid``
     - 1
     - out
     - ``clk``
     - A message is offered
     - 360 ps out
   * - ``msg_tag``
     - 7
     - out
     - ``clk``
     - Tag of the message, echoed by its return
     - 360 ps out
   * - ``msg_handle``
     - 16
     - out
     - ``clk``
     - Texture handle shared by every slot
     - 360 ps out
   * - ``msg_slot_vld``
     - 4
     - out
     - ``clk``
     - Bit *s* set when slot *s* carries a lane
     - 360 ps out
   * - ``msg_u``
     - 128
     - out
     - ``clk``
     - u of slot *s* in [32s + 31 : 32s], FP32
     - 360 ps out
   * - ``msg_v``
     - 128
     - out
     - ``clk``
     - v of slot *s* in [32s + 31 : 32s], FP32
     - 360 ps out
   * - ``msg_grad``
     - 64
     - out
     - ``clk``
     - Gradient of slot *s* in [16s + 15 : 16s], FP16
     - 360 ps out
   * - ``msg_ready``
     - 1
     - in
     - ``clk``
     - The texture unit takes the message
     - 360 ps in
   * - ``ret_valid``
     - 1
     - in
     - ``clk``
     - A return is delivered (no ready)
     - 360 ps in
   * - ``ret_tag``
     - 7
     - in
     - ``clk``
     - Tag of the message answered
     - 360 ps in
   * - ``ret_data``
     - 256
     - in
     - ``clk``
     - RGBA of slot *s* in [64s + 63 : 64s], four FP16
     - 360 ps in
   * - ``drn_valid``
     - 1
     - out
     - ``clk``
     - A drain beat is offered
     - 500 ps out
   * - ``drn_warp``
     - 3
     - out
     - ``clk``
     - Warp slot being drained
     - 500 ps out
   * - ``drn_group``
     - 3
     - out
     - ``clk``
     - Lane group g, lanes 4g to 4g + 3
     - 500 ps out
   * - ``drn_mask``
     - 4
     - out
     - ``clk``
     - Bit *i* set when lane 4g + *i* was submitted
     - 500 ps out
   * - ``drn_last``
     - 1
     - out
     - ``clk``
     - Last beat of the warp (group 7)
     - 500 ps out
   * - ``drn_data``
     - 256
     - out
     - ``clk``
     - RGBA of lane 4g + *i* in [64i + 63 : 64i]
     - 500 ps out
   * - ``drn_ready``
     - 1
     - in
     - ``clk``
     - The register file takes the beat
     - 500 ps in
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - Subordinate select
     - 1.25 ns in
   * - ``ahb_haddr``
     - 8
     - in
     - ``hclk``
     - Byte address
     - 1.25 ns in
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - Transfer type
     - 1.25 ns in
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - Write when high
     - 1.25 ns in
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - Transfer size (ignored, every access acts as a word)
     - 1.25 ns in
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - Write data
     - 1.25 ns in
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - Previous transfer complete on the bus
     - 1.25 ns in
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - Read data
     - 1.25 ns out
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - Low to insert wait states
     - 1.25 ns out
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - ERROR (high) for an unmapped address in release 1.1, always OKAY
       (low) in release 1.0
     - 1.25 ns out
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, low in functional mode
     - shift mode
   * - ``scan_in``
     - 21
     - in
     -
     - Chain inputs, chains 0 to 19 on ``clk``, chain 20 on ``hclk``
     - shift mode
   * - ``scan_out``
     - 21
     - out
     -
     - Chain outputs, as ``scan_in``
     - shift mode


Handshakes
==========

``hit_*``, ``msg_*`` and ``drn_*`` use valid and ready. A transfer happens at
a ``clk`` edge where both are high. Once valid is high it stays high, with its
data stable, until the transfer. Ready can change in any cycle, and the block
raises or lowers its own ready without waiting for valid. The block never
makes an output's valid depend on the same cycle's ready.

The return port has no ready, and a return is taken at every edge where
``ret_valid`` is high. The block never has more messages outstanding than
OUTLIM allows, so software sets OUTLIM to the number of messages that the
texture unit can hold. The texture unit must return each message once, and
only after the message has been transferred.


Lane record
===========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Format
     - Field
   * - [2:0]
     -
     - Warp slot (eight suspended contexts)
   * - [7:3]
     -
     - Lane number within the warp
   * - [23:8]
     -
     - Texture handle
   * - [55:24]
     - FP32
     - Interpolated u
   * - [87:56]
     - FP32
     - Interpolated v
   * - [119:88]
     - FP32
     - Hit distance t
   * - [135:120]
     - FP16
     - Cone width
   * - [151:136]
     - FP16
     - Spread angle
   * - [167:152]
     - FP16
     - \|n·d\| (sign bit ignored)
   * - [199:168]
     - FP32
     - Texel scale

The gradient computed from t, the cone width, the spread angle, \|n·d\| and the
texel scale is defined bit for bit in the todorokite-trs design
specification, section Gradient.


Hit intake
==========

A warp occupies one warp slot from its first lane to its drain. The
ray-traversal unit sends each lane of a warp once, in any order and in either
lane position of a beat, and sets ``hit_eow`` on exactly one lane, the last
one it sends for that warp. Not every lane number has to be sent. A beat can
carry lanes of two different warp slots.

A ``hit_eow`` bit on a lane whose ``hit_lane_vld`` bit is low is ignored. A
beat with ``hit_lane_vld`` = 00 is accepted, waits its turn in the port
register like any other beat, and is discarded without effect.

Accepted beats are taken into the gradient lanes strictly in order. A beat is
taken only when intake is open (the stager is enabled and the core has its
settings) and the warp slot of each of its valid lanes is open. The warp
slot closes when its ``hit_eow`` lane is taken, and it opens again when the
warp has drained. The port register holds at most two beats, the waiting one
included, and ``hit_ready`` stays low while it is full. ``hit_ready`` depends
only on that room, so up to two beats are accepted while intake is closed.
With intake open and no closed warp slot in the way, one beat is accepted
every cycle.


Message
=======

A message carries up to four lanes that share one texture handle. Lane *n*
always sits in slot *n* mod 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Content
   * - ``msg_tag``
     - Tag from 0 to 127, the lowest free tag at issue
   * - ``msg_handle``
     - Texture handle of every valid slot
   * - ``msg_slot_vld[s]``
     - Slot *s* carries a lane
   * - ``msg_u[32s +: 32]``
     - u of the lane in slot *s*, as received
   * - ``msg_v[32s +: 32]``
     - v of the lane in slot *s*, as received
   * - ``msg_grad[16s +: 16]``
     - Gradient of the lane in slot *s*, FP16

Empty slots carry zeros in ``msg_u``, ``msg_v`` and ``msg_grad``. At least
one slot of a message is valid. Messages leave in the order in which their
bins closed. Among bins that closed in the same cycle, those closed at the
start of the cycle (age limit, flush, early close) come first, in a free
order, then the bin closed by lane 0 and then the one closed by lane 1.


Return
======

A return answers one message and carries four RGBA values, slot *s* in
``ret_data[64s +: 64]``. The block does not interpret the four FP16 channels
and passes each 64-bit value to the drain unchanged. Values of slots that are
not valid in the message are ignored. Returns can come in any order and at
most one a cycle.

A return whose tag is outstanding is accepted. Its tag is released at the edge
after arrival, and its lanes are written into the context banks at the third
edge after arrival, at the latest the fourth. A return whose tag is not
outstanding at the edge after arrival is a stray. It is dropped and counted in
DROPS, and it changes nothing else. A second return for one tag in the cycle
after the first is therefore a stray.


Drain
=====

A warp drains once its slot is closed and every one of its lanes has
returned. It drains as exactly eight beats, groups 0 to 7 in order, with
``drn_last`` on group 7, and no other warp's beat comes between them. Every
group is sent, even one whose mask is 0000. Lane 4g + *i* of the warp is in
``drn_data[64i +: 64]``, with ``drn_mask[i]`` set when that lane was
submitted. The data of a lane that was not submitted is zero. With
``drn_ready`` held high a warp drains in eight consecutive cycles. With the
drain idle (no other warp draining or ready and no beat held), a warp's first
beat is offered five ``clk`` edges after its last return is written into the
banks. The block spends one cycle picking the next warp, so between two warps
drained back to back the port is idle for one cycle. When several warps are
ready, the order in which they drain is free.


AHB registers
=============

The subordinate takes a transfer at an ``hclk`` edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers are ignored. Only ``ahb_haddr[7:2]`` are decoded. Every access acts
as a 32-bit word access whatever ``ahb_hsize`` says. Writes to read-only
registers are ignored and unused bits read zero. Offsets 0x24 to 0xFC are
unmapped. Release 1.1 answers an access there with an ERROR response (see
below). Release 1.0 answers it with OKAY and no wait state, returns zero and
ignores the write, and its ``ahb_hresp`` is always OKAY.

Every transfer completes with no wait state, except a counter read while
STATUS bit 0 is clear. That read holds ``ahb_hreadyout`` low in its data phase
until the snapshot has crossed back from ``clk``. It takes four or five wait
states when its address phase is at least two ``hclk`` cycles after the
previous counter read completed and at or after edge H + 2, where H is the
first edge that samples ``hresetn`` high, and at most seven otherwise. The
value returned is the counter's value at some ``clk`` edge between the read's
address phase and its completion, and a counter is updated one ``clk`` cycle
after its event. A read that follows a write on the bus returns the written
value.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 14 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x00000000
     - [0] enable
   * - 0x04
     - AGE
     - RW
     - 0x00000010
     - [7:0] age limit in cycles, 0 acts as 1
   * - 0x08
     - OUTLIM
     - RW
     - 0x00000080
     - [7:0] outstanding limit, 0 stops issue, values above 128 act as 128
   * - 0x0C
     - STATUS
     - RO
     - 0x00000002
     - [0] core reset or reload pending, [1] settings not yet taken by the
       core
   * - 0x10
     - LANES
     - RO
     - 0 on ``rst_n``
     - Lanes taken into the gradient lanes
   * - 0x14
     - MSGS
     - RO
     - 0 on ``rst_n``
     - Messages issued into the message output queue
   * - 0x18
     - RETS
     - RO
     - 0 on ``rst_n``
     - Returns accepted by the tag check
   * - 0x1C
     - DROPS
     - RO
     - 0 on ``rst_n``
     - Stray returns dropped
   * - 0x20
     - BEATS
     - RO
     - 0 on ``rst_n``
     - Drain beats transferred

CTRL, AGE and OUTLIM are reset by ``hresetn``. The counters are 32 bits wide,
live on ``clk``, wrap, and are cleared only by ``rst_n``. A write to CTRL, AGE
or OUTLIM sends all three settings to the core. The age limit is the number of
cycles a bin may stay open, and a bin opened in cycle *c* with age limit *L*
closes at the start of cycle *c* + *L* if the limit does not change in that
time. The outstanding limit bounds the number of messages issued and not yet
returned. With the crossing idle, the request of a write's send rises at the
second ``hclk`` edge after the write's address phase, and the core takes it
two or three ``clk`` edges later. The unit test measured 4.3 to 16.8 ns from
the write to the core.

STATUS bit 0 sets 2 to 3 ``hclk`` cycles after the core enters reset and stays
set until the core has taken its settings after that reset. Bit 1 is set while
the core may be using settings other than the registers'. It is set by a
settings write (a STATUS read that follows the write sees it), by ``hresetn``,
and whenever bit 0 is set. It clears once the core has acknowledged the
registers' latest values. With the crossing idle, a STATUS read seven or more
``hclk`` cycles after a write's address phase reads bit 1 clear. When no write
is waiting, bit 1 clears one ``hclk`` cycle after bit 0. When STATUS reads 0
in bits [1:0], the core uses the values in CTRL, AGE and OUTLIM.


Where requests meet
===================

Two lanes of one beat
---------------------

Lane 0 is handled before lane 1, and lane 1 sees every bin change that lane 0
makes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Same handle, different slots
     - Both lanes go into one bin (lane 0 appends or opens, lane 1 appends).
   * - Same handle, same slot (for example lanes 0 and 4)
     - Lane 1 finds its slot taken by lane 0, so the bin holding lane 0
       closes and a new bin opens with lane 1.
   * - Different handles, same slot
     - No interaction, each lane goes to its own handle's bin.
   * - Different handles, both new, four bins open
     - Lane 0 closes the oldest bin and reopens it. Lane 1 closes the next
       oldest, because lane 0's bin is now the youngest.
   * - Same warp slot
     - Both lanes are counted in the warp, pending count up by two.
   * - Lane 0 carries ``hit_eow`` and lane 1 names the same warp slot
     - The interface forbids this. Lane 1 is counted in the warp that lane 0
       closes and is drained with it.
   * - Lane 1 carries ``hit_eow`` and lane 0 names the same warp slot
     - Normal end of a warp, both lanes belong to it.
   * - Either valid lane names a closed warp slot
     - The whole beat waits (see below).

A lane number sent twice within one warp is also forbidden. Both copies are
packed and returned, the warp counts both, and the drained data of that lane
is whichever of the two returns was written into the bank last.

An append and a close of one bin in one cycle
---------------------------------------------

Closes made at the start of a cycle (age limit, flush while disabled, early
close) come before the lanes of that cycle. A lane whose bin closes that way
misses and opens a new bin, using the place that the close has freed. For
example, with age limit 1 a bin takes only the lanes of the cycle in which it
opened. A close made by lane 0 (full or conflict) is seen by lane 1, so a
lane 1 with the same handle opens a new bin or appends to the bin that lane 0
just opened.

A lane can wait in front of P while the pipeline stalls. If its bin closes
during the stall, the lane misses when it reaches P, exactly as if it had
arrived in the cycle after the close.

Return and drain on one bank
----------------------------

A return writes bank *s* at row 8 × warp + group and the drain reads all four
banks at row 8 × warp + group of the warp it drains. The two never name one
row in the same cycle. A warp starts to drain only after its last return has
been written, because its pending count falls at that write. Its slot cannot
take new lanes until group 7 has been read, so while a warp drains no return
for it exists. A return written in the same cycle as a drain read therefore
belongs to another warp and another row. The wrappers assert that no row is
read and written in one cycle.

Issue and return on one lane-origin row
---------------------------------------

A message's lane-origin row is written one edge after the edge that loads the
message queue, which is the earliest edge at which the message can leave. Its
return can be captured one edge later and is read one edge after that, so the
row is written at least two edges before its return can read it. The tag is
released only when its return passes the tag check, and its outstanding bit
clears at the edge that reads the row. The earliest issue that can take the
tag again registers one edge later and writes the row two edges after that,
so a reissued tag never overwrites a row that its previous return still has
to read.

An access to an unmapped address
--------------------------------

In release 1.1 a transfer taken at edge T whose ``ahb_haddr[7:2]`` is above
0x20's word (offset 0x24 or higher), read or write, gets the two-cycle
AHB-Lite ERROR response. Between edges T and T + 1 ``ahb_hresp`` is high
(ERROR) and ``ahb_hreadyout`` low. Between edges T + 1 and T + 2 ``ahb_hresp``
is high and ``ahb_hreadyout`` high, so the transfer ends at edge T + 2. A
write is ignored and starts no settings send. A read returns zero, and
``ahb_hrdata`` is zero in both cycles. During a write's ERROR cycles
``ahb_hrdata`` is not defined, as in the data phase of any write. Mapped offsets, writes to the read-only registers and the wait
states of a counter read behave as in release 1.0, with ``ahb_hresp`` OKAY.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Release 1.1 outcome
   * - The manager drives IDLE, or any other transfer, in the first ERROR
       cycle
     - Nothing is taken at edge T + 1, because ``ahb_hready`` is low there.
       The subordinate samples only what stands on the bus at edge T + 2.
   * - A transfer in the second ERROR cycle
     - It is taken at edge T + 2 and answered as any transfer would be.
   * - Back-to-back errors
     - The second one's address phase is taken at edge T + 2, so the bus
       sees ERROR with ``ahb_hreadyout`` low, ERROR with it high, and then the
       same two cycles again, with no OKAY cycle between them.
   * - A counter read in the second ERROR cycle
     - It is taken at edge T + 2 and waits for its snapshot as usual, with
       ``ahb_hresp`` OKAY from edge T + 2.
   * - ``hresetn`` sampled low at an edge during the response
     - In the cycle after that edge ``ahb_hresp`` is OKAY, ``ahb_hreadyout``
       high and ``ahb_hrdata`` zero, so the response is cut short. The access
       was a stray in any case and changes no register. An address phase at
       an edge that samples ``hresetn`` low is not taken.
   * - An unmapped access at edge H, the first that samples ``hresetn`` high
     - It is taken and answered with ERROR between edges H and H + 2.
   * - ``rst_n`` asserted or released during the response
     - No effect. The response lives on ``hclk`` and only ``hresetn`` resets
       it.

Release 1.0 answers every one of these transfers with OKAY and no wait
state.

An AHB write and a settings send
--------------------------------

The settings crossing carries one send at a time, always with all three
settings. A write that lands while a send (after another write, after
``hresetn``, or for the core's reload) is in flight causes one more send,
loaded from the registers as they stand when it starts. The order of the sends
is the order of their causes, and the core ends with the registers' latest
values once STATUS bit 1 clears. A send that reaches the core while it is in
reset is acknowledged and dropped, so a write made while the core is in reset
is applied after the reset, together with the reload.

A counter read during a core reset
----------------------------------

While STATUS bit 0 is set, a counter read completes with no wait state and
returns zero. A counter read that is already waiting when the core enters
reset completes through the crossing as usual, within the same bound of
seven wait states. It returns the counter's value from before the reset, or
zero if the snapshot was taken during the reset. The core's counters restart
from zero after the reset.

A stray return
--------------

A return for a tag that is not outstanding is dropped at the tag check and
DROPS counts it. It reads no lane-origin row, writes no bank, changes no
pending count and frees no tag. This covers a repeated return for a tag that
has not been issued again, and a return captured after a core reset.

A beat for a closed warp slot
-----------------------------

A beat that names a closed warp slot in any valid lane is still captured if
the port register has room. It waits there, and blocks the beats behind it,
until the slot has drained and reopened. The warp state is updated only when
the beat is taken into the gradient lanes, so the waiting beat never holds up
the drain of the closed warp. For example, warp slot 3 is closed with four
lanes pending and the next warp's first beat for slot 3 arrives. The beat is
captured and waits, the four returns arrive, warp 3 drains its eight beats,
the slot reopens and the beat is taken.

Settings changed in mid-traffic
-------------------------------

New settings apply from the cycle in which the core takes them, except the
age limit, which applies one cycle later because the age compare is
registered. A lower age limit then closes every bin that is at least that
old. A lower outstanding limit only holds back issue until enough returns
have come in. Clearing the enable closes intake after the beat being taken,
flushes the open bins, and lets the lanes already taken finish. Returns and
drain go on.


Resets
======

Let A be the first ``clk`` edge that samples ``rst_n`` low and R the first that
samples it high. Let H be the first ``hclk`` edge that samples ``hresetn``
high. ``rst_n`` passes three flops before it reaches the core, so the core is
cleared at edge A + 3 and runs again from edge R + 3. Transfers at the core
ports at edges A to A + 3 are not defined, because the neighbours share
``rst_n`` and are in reset too.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Core reset (``rst_n``)
     - Fabric reset (``hresetn``)
   * - ``hit_*``
     - ``hit_ready`` is low after edge A + 3 and high after edge R + 3, so
       the first hit is accepted at edge R + 4. Beats wait in the port
       register until the core has its settings.
     - Not reset. Once the reset settings reach the core (enable 0), beats
       wait in the port register and ``hit_ready`` falls when it is full.
   * - ``msg_*``
     - ``msg_valid`` is low after edge A + 3 and stays low until a lane has
       been taken after the reset. The other ``msg_*`` outputs are not reset
       and are unknown until the first message.
     - Not reset. Every lane already taken is still issued.
   * - ``ret_*``
     - Ignored at edges A + 3 to R + 2 and captured from edge R + 3. Until a
       message has issued every return is a stray.
     - Not reset.
   * - ``drn_*``
     - ``drn_valid`` is low after edge A + 3 and stays low until a warp has
       been accepted and returned after the reset. The other ``drn_*``
       outputs are not reset and are unknown until the first beat.
     - Not reset. Warps go on draining.
   * - ``ahb_*``
     - Not reset. STATUS bit 0 is set from 2 to 3 ``hclk`` cycles after edge
       A + 3 until the core has its settings, and counter reads in that time
       return zero with no wait state.
     - Registers at their reset values, ``ahb_hreadyout`` high,
       ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero from the first edge that
       samples ``hresetn`` low.
       The address phase sampled at edge H is taken.

A core reset alone leaves the registers as they are. After it the core asks
for a reload and opens intake once the settings have arrived, with the
registers' values. The core can take a send from edge R + 3, and in the unit
test intake opened 3 to 24 ``clk`` cycles after R. If the core is reset again
while that reload is in flight, the reload can serve the new reset. Intake
then opens with the settings it carried, and a write made after it started
follows in one more send.

A fabric reset alone leaves the core running on its old settings until the
``hclk`` side has delivered its reset values. Their send starts two ``hclk``
cycles after H. A send in flight when ``hresetn`` is asserted is either taken
by the core with the values it carried or lost. The core then behaves as
after any disable. Counters are not touched by ``hresetn``.


Throughput
==========

With ``hit_valid`` held high, intake open, AGE and OUTLIM at their reset
values, ``msg_ready`` high, each warp's lanes sent together, at most four
texture handles over the run and returns at a fixed latency of at most 60
cycles, a 32-lane warp is accepted in 16 cycles by the 20-entry block built.
A warp drains in 8 beats with ``drn_ready`` high. The workload run of
the testbench measures both.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Bound
   * - ``warp_accept_cycles``
     - Largest number of cycles, over the run's 32-lane warps, from a warp's
       first intake transfer to its last, both counted
     - at most 16
   * - ``drain_cycles``
     - Largest number of cycles, over the run's 32-lane warps, from a warp's
       first drain beat to its last, both counted, with ``drn_ready`` high
     - at most 8

The run also prints the packing density and the lane rate with many live
handles. Those are reported and not bounded.
