#!/usr/bin/env python3
"""Write the gradient test vectors, tests/cases/grad_vectors.hex and grad_vectors_packed.hex.

grad_vectors.hex holds one vector a line as six hex words, t spread width
ndotd scale expected (FP32, FP16, FP16, FP16, FP32, FP16, so 8, 4, 4, 4, 8
and 4 digits). $readmemh into logic [31:0] words [6*N] puts vector i in
words[6*i] to words[6*i+5].

grad_vectors_packed.hex holds the same vectors as one 216-bit word a line
(54 hex digits), {expected[15:0], lane[199:0]}. The lane record carries t,
width, spread, |n.d| and scale at their lane positions and zeros elsewhere,
so a bench can $readmemh into logic [215:0] vectors [N] and drive
lane = vectors[i][199:0]. Both files open with a // line, which $readmemh
skips.

The vectors use a fixed seed. The script checks that they cover every table
entry, an exact tie at every rounding step, FP16 overflow, flushed results
and the special inputs, and fails if any is missing.
"""

import random
import struct
import sys
from pathlib import Path

import gradient as model

ROOT = Path(__file__).resolve().parent.parent
TOTAL = 4000

rng = random.Random(1)


# Encodings
def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def f16(x):
    return struct.unpack("<H", struct.pack("<e", x))[0]


def exact(sig, exp, frac_bits, bias):
    """Bits of the normal value sig * 2**exp, which must be representable."""
    shift = frac_bits + 1 - sig.bit_length()
    assert shift >= 0
    field = exp - shift + frac_bits + bias
    assert 0 < field < 2 * bias + 1
    return field << frac_bits | ((sig << shift) - (1 << frac_bits))


def exact32(sig, exp):
    return exact(sig, exp, 23, 127)


def exact16(sig, exp):
    return exact(sig, exp, 10, 15)


def log_uniform(low, high):
    return low * (high / low) ** rng.random()


def flip_sign(bits, size):
    return bits ^ (rng.getrandbits(1) << (size - 1))


# Operand choices
def typical():
    return dict(
        t=f32(log_uniform(0.1, 1000.0)),
        spread=f16(log_uniform(1e-4, 1e-1)),
        width=f16(rng.uniform(0.0, 1.0)),
        ndotd=f16(rng.uniform(0.05, 1.0)),
        scale=f32(log_uniform(1e-3, 1e3)),
    )


def power_of_two_ndotd(exp_field):
    """An |n.d| whose table entry is 128, so the reciprocal is exactly 2**(14 - e)."""
    return exp_field << 10 | 254 << 2 | rng.randrange(8)


def clean(vector, scale=True):
    """Replace scale and |n.d| by powers of two, so the output shows every bit of wb."""
    vector = dict(vector)
    if scale:
        vector["scale"] = exact32(1, rng.randrange(-3, 4))
    vector["ndotd"] = power_of_two_ndotd(rng.randrange(12, 16))
    return vector


def factor(product):
    for x in range(128, 256):
        if product % x == 0 and product // x < 256:
            return x, product // x
    return None


# Exact ties
def tie_t():
    t = f32(log_uniform(0.1, 1000.0)) & 0xFFFF0000 | 0x8000
    return dict(typical(), t=t, spread=exact16(1, -rng.randrange(4, 12)), width=0)


def tie_spread():
    spread = f16(log_uniform(1e-4, 1e-1)) & 0xFFF8 | 0x4
    return dict(typical(), t=exact32(1, rng.randrange(-3, 10)), spread=spread, width=0)


def tie_scale():
    scale = f32(log_uniform(1e-3, 1e3)) & 0xFFFF0000 | 0x8000
    t = f32(log_uniform(0.1, 1000.0)) & 0xFFFF0000
    return dict(typical(), t=t, spread=exact16(1, -rng.randrange(4, 12)), width=0, scale=scale)


def tie_add():
    # The exact sum is A + h - u/2, with h half a BF16 step and u one FP32 step.
    # Nearest-even gives A + h, which is a BF16 tie, while truncation gives
    # A + h - u, which rounds down to A.
    while True:
        half_step = rng.randrange(-6, 8)
        pair = factor(256 * rng.randrange(128, 256) + 127)
        if pair:
            break
    spread_exp = rng.randrange(-17, -10)
    return dict(
        typical(),
        t=exact32(pair[0], half_step - 7 - spread_exp),
        spread=exact16(pair[1], spread_exp),
        width=exact16(511, half_step - 16),
    )


def tie_wb():
    # The cone is an 8-bit value a * 2**step and the width adds exactly half a step.
    step = rng.randrange(-12, 2)
    return dict(
        typical(),
        t=exact32(rng.randrange(128, 256), step + 8),
        spread=exact16(1, -8),
        width=exact16(1, step - 1),
    )


def tie_result():
    # wb comes from the width alone, and wb * sb * r needs exactly one bit beyond eleven.
    while True:
        wb = rng.randrange(128, 256)
        sb = rng.randrange(128, 256)
        entry = rng.randrange(256) if rng.random() < 0.5 else 254
        product = wb * sb * model.TABLE[entry]
        extra = product.bit_length() - 11
        if product % (1 << extra) == 1 << (extra - 1):
            break
    return dict(
        t=0,
        spread=f16(log_uniform(1e-4, 1e-1)),
        width=exact16(wb, -rng.randrange(8, 15)),
        ndotd=rng.randrange(12, 16) << 10 | entry << 2 | rng.randrange(4),
        scale=exact32(sb, -rng.randrange(0, 12)),
    )


# Range limits
def result_edge(significand, exp):
    """g = significand * 2**exp, from wb * sb and a reciprocal of exactly 2**-1."""
    wb, sb = factor(significand)
    return dict(t=0, spread=0, width=exact16(wb, -4), ndotd=power_of_two_ndotd(15), scale=exact32(sb, exp + 5))


def range_cases():
    cases = [
        dict(typical(), t=f32(1000.0), spread=f16(0.1), scale=f32(1000.0), ndotd=f16(0.05)),
        # 65520 ties up to 65536 and overflows, 65504 is the largest finite value
        result_edge(4095, 4),
        result_edge(4094, 4),
        # 4095 * 2**-26 ties up to 2**-14, 4094 * 2**-26 is flushed
        result_edge(4095, -26),
        result_edge(4094, -26),
        # BF16 rounding overflows to infinity
        dict(typical(), t=0x7F7FFFFF),
        dict(typical(), t=0x7F7F8000),
        dict(typical(), scale=0x7F7F8000),
        # FP32 overflow and flush in the products
        dict(typical(), t=f32(3e38), spread=f16(2.0)),
        dict(typical(), t=f32(3e38), spread=f16(2.0), ndotd=0x7C00),
        dict(typical(), t=f32(1e30), spread=f16(1000.0), scale=f32(1e10)),
        dict(typical(), t=f32(1e30), spread=f16(100.0), scale=f32(1e8), ndotd=0x0400),
        dict(typical(), t=f32(1e-36), spread=f16(1e-4), width=0, ndotd=0),
        dict(typical(), t=f32(1e-30), spread=f16(1e-3), width=0, scale=f32(1e-10), ndotd=0),
        dict(typical(), t=f32(1e20), spread=f16(1000.0), scale=f32(1e12), ndotd=0x0400),
    ]
    for _ in range(60):
        large = dict(scale=f32(log_uniform(1e3, 1e6)), ndotd=f16(rng.uniform(0.01, 0.1)))
        small = dict(t=f32(log_uniform(0.1, 1.0)), width=f16(log_uniform(1e-4, 1e-2)),
                     scale=f32(log_uniform(1e-6, 1e-3)))
        cases.append(dict(typical(), **large))
        cases.append(dict(typical(), **small))
    return cases


# Special inputs
FP32_SPECIALS = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC00000, 0x00000001, 0x807FFFFF]
FP16_SPECIALS = [0, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0x0001, 0x83FF]


def special_cases():
    cases = []
    for name in ("t", "spread", "width", "ndotd", "scale"):
        specials = FP32_SPECIALS if name in ("t", "scale") else FP16_SPECIALS
        for bits in specials:
            for _ in range(3):
                cases.append(dict(typical(), **{name: bits}))
    cases += [
        dict(t=0, spread=0, width=0, ndotd=0, scale=0),
        dict(t=0x80000000, spread=0x3C00, width=0x8000, ndotd=0x3C00, scale=0x3F800000),
        dict(typical(), t=0x7F800000, spread=0),
        dict(typical(), t=0x7F800000, spread=0x3C00, width=0xFC00),
        dict(typical(), t=0x7F800000, width=0x7C00),
        dict(typical(), t=0, width=0, ndotd=0),
        dict(typical(), scale=0, ndotd=0x8000),
        dict(typical(), scale=0x7F800000, ndotd=0x7C00),
        dict(typical(), scale=0xFF800000),
    ]
    for _ in range(40):
        vector = typical()
        for name, size in (("t", 32), ("spread", 16), ("width", 16), ("ndotd", 16), ("scale", 32)):
            vector[name] = flip_sign(vector[name], size)
        cases.append(vector)
    return cases


# Coverage
def is_tie(x, precision):
    if x.kind != "normal" or x.sig.bit_length() <= precision:
        return False
    shift = x.sig.bit_length() - precision
    return x.sig % (1 << shift) == 1 << (shift - 1)


def coverage(vectors):
    seen = {name: 0 for name in ("tie t", "tie spread", "tie scale", "tie add", "tie wb", "tie result",
                                 "overflow", "flushed", "nan", "zero ndotd")}
    entries = set()
    for vector in vectors:
        steps = model.stages(**vector)
        result = steps["result"]
        exp_field = vector["ndotd"] >> 10 & 31
        if 0 < exp_field < 31:
            entries.add(vector["ndotd"] >> 2 & 0xFF)
        seen["tie t"] += is_tie(model.fp32(vector["t"]), 8)
        seen["tie spread"] += is_tie(model.fp16(vector["spread"]), 8)
        seen["tie scale"] += is_tie(model.fp32(vector["scale"]), 8)
        seen["tie add"] += is_tie(model.add(steps["cone"], steps["w0"]), 24)
        seen["tie wb"] += is_tie(steps["w"], 8)
        seen["tie result"] += is_tie(steps["g"], 11)
        seen["overflow"] += steps["g"].kind == "normal" and result & 0x7FFF == 0x7C00
        seen["flushed"] += steps["g"].kind == "normal" and result & 0x7FFF == 0
        seen["nan"] += result == model.NAN16
        seen["zero ndotd"] += exp_field == 0
    missing = [name for name, count in seen.items() if count == 0]
    if len(entries) < 256:
        missing.append(f"table entries ({256 - len(entries)} unused)")
    return seen, missing


def main():
    vectors = []
    for builder in (tie_t, tie_spread, tie_scale, tie_add, tie_wb, tie_result):
        for index in range(60):
            vector = builder()
            if index % 2 and builder is not tie_result:
                vector = clean(vector, scale=builder is not tie_scale)
            vectors.append(vector)
    vectors += range_cases()
    vectors += special_cases()
    for entry in range(256):
        for _ in range(2):
            vectors.append(dict(typical(), ndotd=rng.randrange(10, 16) << 10 | entry << 2 | rng.randrange(4)))
    while len(vectors) < TOTAL:
        vectors.append(typical())

    seen, missing = coverage(vectors)
    if missing:
        sys.exit("gen_grad_vectors: not covered: " + ", ".join(missing))

    lines = ["// generated by model/gen_grad_vectors.py: t spread width ndotd scale expected"]
    packed = ["// generated by model/gen_grad_vectors.py: {expected[15:0], lane[199:0]}"]
    for vector in vectors:
        expected = model.gradient(**vector)
        lines.append("{t:08x} {spread:04x} {width:04x} {ndotd:04x} {scale:08x} ".format(**vector) + f"{expected:04x}")
        lane = (vector["t"] << 88 | vector["width"] << 120 | vector["spread"] << 136
                | vector["ndotd"] << 152 | vector["scale"] << 168)
        packed.append(f"{expected << 200 | lane:054x}")

    cases = ROOT / "tests" / "cases"
    (cases / "grad_vectors.hex").write_text("\n".join(lines) + "\n")
    (cases / "grad_vectors_packed.hex").write_text("\n".join(packed) + "\n")
    print(f"{len(vectors)} vectors: " + ", ".join(f"{name} {count}" for name, count in seen.items()))


if __name__ == "__main__":
    main()
