#!/usr/bin/env python3
"""Write tests/cases/stager_cases.hex, the directed packing cases and the model's messages for them.

Each case is a list of beats and the messages that model/stager.py packs
from them. Most cases run with no age close: the testbench drives them with
the age limit at 255, flushes the open bins by clearing the enable once
every lane has reached P, and takes the flush for the model's closes at the
end. The timed cases give each beat a number of idle cycles before it and
run with a small age limit. Their beats reach P at the same spacing as they
are accepted, so the bench checks the acceptance cycles against the plan
and lets the bins close by age. The bench compares the messages it sees
with the model's as sets of lanes, and checks that they leave in the
model's order of closing. Within one cycle, bins closed at its start (by
age or flush) come first in a free order, then the bin closed by lane 0 and
then the one closed by lane 1.

The file holds one 64-bit hex word a line after a // title line, which
$readmemh skips. Bits [63:60] give the kind of word:

  1  start of a case, case number in [7:0], age limit in [15:8]
     (0 for no age close)
  2  one beat: lane 0 in [25:0], lane 1 in [51:26], each as
     {valid, eow, warp[2:0], lane[4:0], handle[15:0]}, and the idle
     cycles before the beat in [59:52]
  3  one expected message: handle in [51:36], slot valid in [35:32],
     for each valid slot s the lane's index in the case in [8s+7:8s],
     and its rank in the order of closing in [59:52] (255 for the closes
     at the end, whose order is free)
  f  end of the file

Lanes are numbered in the order they are driven (lane 0 of a beat before
lane 1), from 0 in every case. The last lane of each warp in a case carries
eow, and no warp slot is used twice in one case.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import stager  # noqa: E402

A, B, C, D, E, F = 0x1A00, 0x2B00, 0x3C00, 0x4D00, 0x5E00, 0x6F00


def conflict():
    """Lanes 0 and 4 of one handle meet in slot 0, across beats and inside one beat."""
    return [
        [(0, 0, A), (0, 1, A)],
        [(0, 4, A), (0, 2, A)],
        [(0, 8, A), (0, 12, A)],
        [(0, 5, B), (0, 9, B)],
        [(0, 3, A), None],
    ]


def eviction_before_append():
    """A new handle evicts the oldest bin and reopens it in the cycle before a lane of the evicted handle."""
    return [
        [(1, 0, A), (1, 1, B)],
        [(1, 2, C), (1, 3, D)],
        [(1, 4, E), None],
        [None, (1, 5, A)],
        [(1, 6, B), (1, 7, E)],
        [(1, 9, C), (1, 10, D)],
        [(1, 11, A), (1, 8, F)],
    ]


def two_new_handles():
    """Both lanes of a beat bring a new handle with four bins open: two evictions, oldest first."""
    return [
        [(2, 0, A), (2, 1, B)],
        [(2, 2, C), (2, 3, D)],
        [(2, 5, E), (2, 6, F)],
        [(2, 7, A), (2, 9, B)],
        [(2, 4, E), (2, 8, C)],
    ]


def full_then_same_handle():
    """Lane 0 fills a bin, so lane 1 of the same handle opens a new one."""
    return [
        [(3, 0, A), (3, 1, A)],
        [(3, 2, A), (3, 3, A)],
        [(3, 7, A), (3, 4, A)],
        [(4, 0, A), (4, 1, B)],
        [(4, 2, A), (3, 5, A)],
        [(4, 3, A), (4, 4, A)],
        [(3, 6, B), None],
    ]


def two_warps_one_beat():
    """Beats mixing two warp slots and lanes of one slot number."""
    return [
        [(5, 0, A), (6, 0, A)],
        [(5, 4, B), (6, 4, A)],
        [(6, 1, B), (5, 1, B)],
        [(5, 31, C), (6, 31, C)],
    ]


def handles_one_bit_apart():
    """Lanes of one beat whose handles differ in a single bit from bit 7 up, or match with high bits set."""
    G, H = 0x9A80, 0xDA80
    return [
        [(7, 0, G), (7, 1, G ^ 0x0080)],
        [(7, 2, G ^ 0x0080), (7, 3, G)],
        [(7, 5, H), (7, 6, H)],
        [(7, 9, G ^ 0x8000), (7, 10, G)],
        [(7, 4, G), (7, 7, G ^ 0x0100)],
        [(7, 13, H ^ 0x4000), (7, 14, H ^ 0x4000)],
        [(7, 8, 0xFFFF), (7, 11, 0x7FFF)],
        [(7, 12, 0x0080), (7, 15, 0x0000)],
    ]


def lane1_fills_after_append():
    """Lane 1 fills bin A while lane 0 appends to bin B, and B fills later, so A must close first."""
    return [
        [(0, 0, A), (0, 1, A)],
        [(0, 2, A), (1, 0, B)],
        [(1, 1, B), (0, 3, A)],
        [(1, 2, B), (1, 3, B)],
    ]


def lane1_fills_after_open():
    """Lane 1 fills bin C while lane 0 opens bin D, which fills two beats later."""
    return [
        [(2, 0, C), (2, 1, C)],
        [(2, 2, C), None],
        [(3, 0, D), (2, 3, C)],
        [(3, 1, D), (3, 2, D)],
        [(3, 3, D), None],
    ]


def lane1_fills_after_eviction():
    """With four bins open, lane 0 evicts the oldest and lane 1 fills another bin in the same beat."""
    return [
        [(4, 0, A), (4, 1, B)],
        [(4, 2, C), (4, 3, D)],
        [(4, 5, C), (4, 4, C)],
        [(4, 6, E), (4, 7, C)],
        [(4, 8, E), (4, 9, E)],
        [(4, 11, E), None],
    ]


def random_case(seed, lanes_total, handles, warps):
    """Random interleaving of a few warps, with a few handles and one-lane beats."""
    rng = random.Random(seed)
    pool = [rng.randrange(1 << 16) for _ in range(handles)]
    order = {warp: rng.sample(range(32), rng.randint(4, 16)) for warp in warps}
    lanes = []
    while sum(len(numbers) for numbers in order.values()) and len(lanes) < lanes_total:
        warp = rng.choice([warp for warp in order if order[warp]])
        lanes.append((warp, order[warp].pop(), rng.choice(pool)))
    beats = []
    while lanes:
        if rng.random() < 0.2:
            beat = [lanes.pop(0), None] if rng.random() < 0.5 else [None, lanes.pop(0)]
        else:
            beat = [lanes.pop(0), lanes.pop(0) if lanes else None]
        beats.append(beat)
    return beats


def age_append(seed, limit):
    """Lanes of a few handles spaced so that bins close by age in the cycle of an append or just before it."""
    rng = random.Random(seed)
    beats = []
    for index in range(14):
        gap = rng.choice([0, 0, limit - 2, limit - 1, limit, limit + 1])
        warp = index % 2
        lanes = [(warp, 2 * (index // 2) + position + 16 * (index % 2), rng.choice([A, B, C])) for position in range(2)]
        if rng.random() < 0.25:
            lanes[rng.randrange(2)] = None
        beats.append((max(gap, 0), lanes))
    return beats


CASES = [
    (0, conflict()),
    (0, eviction_before_append()),
    (0, two_new_handles()),
    (0, full_then_same_handle()),
    (0, two_warps_one_beat()),
    (0, handles_one_bit_apart()),
    (0, lane1_fills_after_append()),
    (0, lane1_fills_after_open()),
    (0, lane1_fills_after_eviction()),
    (0, random_case(1, 48, 6, [0, 1, 2])),
    (0, random_case(2, 60, 3, [3, 4, 5, 6])),
    (0, random_case(3, 40, 9, [7, 0])),
    (3, age_append(4, 3)),
    (1, age_append(5, 1)),
    (4, age_append(6, 4)),
]


def lane_field(lane, eow):
    if lane is None:
        return 0
    warp, number, handle = lane
    return 1 << 25 | eow << 24 | warp << 21 | number << 16 | handle


def case_words(number, limit, beats):
    timed = [beat if isinstance(beat, tuple) else (0, beat) for beat in beats]
    lanes = [lane for _, beat in timed for lane in beat if lane is not None]
    last = {lane[0]: index for index, lane in enumerate(lanes)}
    keys = [(warp, lane) for warp, lane, _ in lanes]
    assert len(set(keys)) == len(keys), "a lane is sent twice"
    assert len(lanes) < 256

    # Beats are accepted one a cycle after their idle cycles, and reach P at the same spacing
    words = [1 << 60 | limit << 8 | number]
    model_lanes = []
    index = 0
    cycle = -1
    for gap, beat in timed:
        cycle += 1 + gap
        fields = []
        for lane in beat:
            if lane is None:
                fields.append(0)
                continue
            warp, lane_number, handle = lane
            fields.append(lane_field(lane, int(last[warp] == index)))

            # The lane index rides in u, so the model's slots name it
            model_lanes.append(stager.Lane(warp, lane_number, handle, index, 0, 0, cycle))
            index += 1
        words.append(2 << 60 | gap << 52 | fields[1] << 26 | fields[0])

    # Order of closing: by cycle, the closes at the start of a cycle before those made by lane 0 and lane 1
    messages = stager.pack(model_lanes, age_limit=limit or None)
    classes = []
    for position, message in enumerate(messages):
        if message.reason == "end":
            classes.append(None)
            continue
        at_start = message.reason in ("age", "flush", "early")
        made_before = sum(1 for other in messages[:position]
                          if other.cycle == message.cycle and other.reason not in ("age", "flush", "early", "end"))
        classes.append((message.cycle, 0 if at_start else 1 + made_before))
    ranks = {key: rank for rank, key in enumerate(sorted(set(key for key in classes if key is not None)))}
    for message, key in zip(messages, classes):
        valid = 0
        indices = 0
        for slot, entry in enumerate(message.slots):
            if entry.valid:
                valid |= 1 << slot
                indices |= entry.u << 8 * slot
        order = 255 if key is None else ranks[key]
        assert order <= 255
        words.append(3 << 60 | order << 52 | message.handle << 36 | valid << 32 | indices)
    return words


def main():
    words = []
    for number, (limit, beats) in enumerate(CASES):
        words += case_words(number, limit, beats)
    words.append(0xF << 60)
    text = ["// generated by tests/gen_cases.py from model/stager.py: directed packing cases"]
    text += [f"{word:016x}" for word in words]
    (ROOT / "tests" / "cases" / "stager_cases.hex").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
