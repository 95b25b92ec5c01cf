"""Transaction-level model of the packer, the tags, the return scatter and the drain."""

from typing import NamedTuple

from gradient import gradient

SLOTS = 4
BINS = 4
TAGS = 128
GROUPS = 8
MASK64 = (1 << 64) - 1


class Lane(NamedTuple):
    warp: int
    lane: int
    handle: int
    u: int
    v: int
    grad: int
    cycle: int | None = None


class Slot(NamedTuple):
    u: int = 0
    v: int = 0
    grad: int = 0
    valid: int = 0
    warp: int = 0
    lane: int = 0


class Message(NamedTuple):
    handle: int
    slots: tuple
    cycle: int
    reason: str

    def bus(self):
        """The message as it is seen on the msg_* ports."""
        return dict(
            msg_handle=self.handle,
            msg_slot_vld=sum(slot.valid << s for s, slot in enumerate(self.slots)),
            msg_u=sum(slot.u << 32 * s for s, slot in enumerate(self.slots)),
            msg_v=sum(slot.v << 32 * s for s, slot in enumerate(self.slots)),
            msg_grad=sum(slot.grad << 16 * s for s, slot in enumerate(self.slots)),
        )


class Beat(NamedTuple):
    warp: int
    group: int
    mask: int
    data: int
    last: int


def decode_lane(record, cycle=None):
    """A 200-bit lane record of hit_data, with its gradient."""
    def field(position, width):
        return record >> position & ((1 << width) - 1)

    grad = gradient(field(88, 32), field(136, 16), field(120, 16), field(152, 16), field(168, 32))
    return Lane(field(0, 3), field(3, 5), field(8, 16), field(24, 32), field(56, 32), grad, cycle)


class Bin:
    def __init__(self, handle, cycle):
        self.handle = handle
        self.opened = cycle
        self.slots = [Slot()] * SLOTS


def with_cycles(lanes):
    """Lanes without a P cycle arrive two a cycle from cycle 0."""
    if all(lane.cycle is None for lane in lanes):
        return [lane._replace(cycle=index // 2) for index, lane in enumerate(lanes)]
    cycles = [lane.cycle for lane in lanes]
    assert None not in cycles and cycles == sorted(cycles)
    assert all(cycles.count(cycle) <= 2 for cycle in set(cycles))
    return lanes


def pack(lanes, age_limit=None, flush=(), early=()):
    """Messages from the lanes at P.

    Lanes come in the order they reach P, lane 0 of a cycle before lane 1.
    age_limit is a number of cycles, a function of the cycle (for a change in
    mid-traffic) or None for no age close. flush holds the cycles in which
    cfg_enable is low. The early close depends on the staging entries in use,
    which this model does not track, so early lists the cycles in which it
    fires. Bins still open after the last lane close at the end in age order,
    with reason "end".
    """
    lanes = with_cycles(lanes)
    messages = []
    open_bins = []

    def close(bin, cycle, reason):
        open_bins.remove(bin)
        messages.append(Message(bin.handle, tuple(bin.slots), cycle, reason))

    def limit(cycle):
        value = age_limit(cycle) if callable(age_limit) else age_limit
        return None if value is None else max(1, value)

    last = max([lane.cycle for lane in lanes] + list(flush) + list(early), default=0)
    cycle = 0
    position = 0
    while cycle <= last or open_bins and limit(cycle) is not None:

        # Start-of-cycle closes, oldest first
        for index, bin in enumerate(list(open_bins)):
            if cycle in flush:
                close(bin, cycle, "flush")
            elif limit(cycle) is not None and cycle - bin.opened >= limit(cycle):
                close(bin, cycle, "age")
            elif cycle in early and index == 0:
                close(bin, cycle, "early")

        # Lane 0, then lane 1
        while position < len(lanes) and lanes[position].cycle == cycle:
            lane = lanes[position]
            position += 1
            slot = lane.lane % SLOTS
            bin = next((bin for bin in open_bins if bin.handle == lane.handle), None)
            if bin and bin.slots[slot].valid:
                close(bin, cycle, "conflict")
                bin = None
            if bin is None:
                if len(open_bins) == BINS:
                    close(open_bins[0], cycle, "eviction")
                bin = Bin(lane.handle, cycle)
                open_bins.append(bin)
            bin.slots[slot] = Slot(lane.u, lane.v, lane.grad, 1, lane.warp, lane.lane)
            if all(entry.valid for entry in bin.slots):
                close(bin, cycle, "full")

        cycle += 1

    for bin in list(open_bins):
        close(bin, cycle, "end")
    return messages


class Tags:
    """Tag free list and outstanding limit."""

    def __init__(self):
        self.outstanding = set()

    def issue(self, limit):
        """The lowest free tag, or None when no tag is free or the limit is reached."""
        if len(self.outstanding) >= min(limit, TAGS):
            return None
        tag = min(set(range(TAGS)) - self.outstanding)
        self.outstanding.add(tag)
        return tag

    def release(self, tag):
        """False for a return whose tag is not outstanding, which is dropped."""
        if tag not in self.outstanding:
            return False
        self.outstanding.remove(tag)
        return True


class Banks:
    """The four context banks. Bank s holds lane 4 * group + s of each warp at row {warp, group}."""

    def __init__(self):
        self.rows = {}

    def write(self, message, data):
        """Scatter ret_data (256 bits, slot s in bits [64*s +: 64]) of the message's return."""
        for s, slot in enumerate(message.slots):
            if slot.valid:
                self.rows[s, slot.warp * GROUPS + slot.lane // SLOTS] = data >> 64 * s & MASK64

    def drain(self, warp, mask):
        """The eight beats of a warp whose submitted lanes are set in the 32-bit mask."""
        beats = []
        for group in range(GROUPS):
            lanes = mask >> SLOTS * group & 0xF
            data = 0
            for s in range(SLOTS):
                if lanes >> s & 1:
                    data |= self.rows.get((s, warp * GROUPS + group), 0) << 64 * s
            beats.append(Beat(warp, group, lanes, data, int(group == GROUPS - 1)))
        return beats
