"""Bit-exact gradient of the gradient lanes, (width + t * spread) * scale / |n.d|."""

from fractions import Fraction
from typing import NamedTuple

NAN16 = 0x7E00


class Value(NamedTuple):
    kind: str  # zero, normal, inf or nan
    sign: int = 0
    sig: int = 0
    exp: int = 0  # a normal value is sig * 2**exp


NAN = Value("nan")


def decode(bits, exp_bits, frac_bits):
    sign = bits >> (exp_bits + frac_bits) & 1
    exp_field = bits >> frac_bits & ((1 << exp_bits) - 1)
    frac = bits & ((1 << frac_bits) - 1)
    bias = (1 << (exp_bits - 1)) - 1
    if exp_field == 0:
        return Value("zero", sign)
    if exp_field == (1 << exp_bits) - 1:
        return NAN if frac else Value("inf", sign)
    return Value("normal", sign, (1 << frac_bits) | frac, exp_field - bias - frac_bits)


def fp32(bits):
    return decode(bits, 8, 23)


def fp16(bits):
    return decode(bits, 5, 10)


def round_nearest_even(x, precision, emin, emax):
    """Round to precision significant bits, flushing below 2**emin and overflowing above 2**emax."""
    if x.kind != "normal":
        return x
    sig = x.sig
    exp = x.exp
    shift = sig.bit_length() - precision
    if shift > 0:
        rest = sig & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        sig >>= shift
        exp += shift
        if rest > half or (rest == half and sig & 1):
            sig += 1
    top = exp + sig.bit_length() - 1
    if top > emax:
        return Value("inf", x.sign)
    if top < emin:
        return Value("zero", x.sign)
    return Value("normal", x.sign, sig, exp)


def to_bf16(x):
    return round_nearest_even(x, 8, -126, 127)


def to_fp32(x):
    return round_nearest_even(x, 24, -126, 127)


def to_fp16(x):
    return round_nearest_even(x, 11, -14, 15)


def multiply(a, b):
    if NAN in (a, b):
        return NAN
    sign = a.sign ^ b.sign
    kinds = {a.kind, b.kind}
    if kinds == {"inf", "zero"}:
        return NAN
    if "inf" in kinds:
        return Value("inf", sign)
    if "zero" in kinds:
        return Value("zero", sign)
    return Value("normal", sign, a.sig * b.sig, a.exp + b.exp)


def add(a, b):
    if NAN in (a, b):
        return NAN
    if "inf" in (a.kind, b.kind):
        if a.kind == b.kind and a.sign != b.sign:
            return NAN
        return a if a.kind == "inf" else b
    if a.kind == "zero" and b.kind == "zero":
        return Value("zero", a.sign & b.sign)
    if a.kind == "zero":
        return b
    if b.kind == "zero":
        return a
    exp = min(a.exp, b.exp)
    total = (-1) ** a.sign * (a.sig << (a.exp - exp)) + (-1) ** b.sign * (b.sig << (b.exp - exp))
    if total == 0:
        return Value("zero", 0)
    return Value("normal", int(total < 0), abs(total), exp)


# Reciprocal table
def table_entry(index):
    return min(255, round(Fraction(65536) / (256 + index + Fraction(1, 2))))


TABLE = [table_entry(index) for index in range(256)]


def reciprocal(ndotd):
    exp_field = ndotd >> 10 & 31
    frac = ndotd & 0x3FF
    if exp_field == 0:
        return Value("inf")
    if exp_field == 31:
        return NAN if frac else Value("zero")
    # BF16 exponent field 141 - e and significand T / 128, so 2**(7 - e) * T
    return Value("normal", 0, TABLE[frac >> 2], 7 - exp_field)


def encode_fp16(x):
    if x.kind == "nan":
        return NAN16
    if x.kind == "inf":
        return x.sign << 15 | 0x7C00
    if x.kind == "zero":
        return x.sign << 15
    shift = x.sig.bit_length() - 11
    frac = (x.sig >> shift if shift >= 0 else x.sig << -shift) & 0x3FF
    exp_field = x.exp + x.sig.bit_length() - 1 + 15
    return x.sign << 15 | exp_field << 10 | frac


def stages(t, spread, width, ndotd, scale):
    """Intermediate values of every step, by the names of the gradient definition."""
    tb = to_bf16(fp32(t))
    ab = to_bf16(fp16(spread))
    sb = to_bf16(fp32(scale))
    w0 = fp16(width)

    cone = to_fp32(multiply(tb, ab))
    w = to_fp32(add(cone, w0))
    wb = to_bf16(w)

    p = to_fp32(multiply(wb, sb))
    r = reciprocal(ndotd)
    g = to_fp32(multiply(p, r))
    result = encode_fp16(to_fp16(g))
    return dict(tb=tb, ab=ab, sb=sb, w0=w0, cone=cone, w=w, wb=wb, p=p, r=r, g=g, result=result)


def gradient(t, spread, width, ndotd, scale):
    """FP16 gradient bits from the FP32 t and scale and the FP16 spread, width and |n.d| bits."""
    return stages(t, spread, width, ndotd, scale)["result"]
