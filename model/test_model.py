#!/usr/bin/env python3
"""Self-test of the reference model against exact rational arithmetic."""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import egr_model as model

RANDOM_PAIRS = 40000
RANDOM_ROUNDINGS = 60000

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)

failures = []


def check(name, got, want):
    if got != want:
        failures.append("%s: got %s, expected %s" % (name, _show(got), _show(want)))


def _show(value):
    if isinstance(value, int):
        return "0x%x" % value
    return repr(value)


# independent decoding and rounding, by value rather than by bits

def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    return whole


def fp32_class(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7F_FFFF
    if exponent == 0xFF:
        return "nan" if fraction else "inf"
    if exponent == 0:
        return "zero"
    return "normal"


def fp32_value(bits):
    """Value of a normal FP32 number, or of the zero that a subnormal is read as."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7F_FFFF) + 2 ** 23
    return sign * Fraction(significand) * Fraction(2) ** (exponent - 150)


def encode_fp32(negative, magnitude):
    sign = 0x8000_0000 if negative else 0
    if magnitude == 0:
        return sign
    exponent = floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1
    return sign | ((exponent + 127) << 23) | (int(significand) - 2 ** 23)


def expected_add(a, b):
    class_a = fp32_class(a)
    class_b = fp32_class(b)
    if "nan" in (class_a, class_b):
        return 0x7FC0_0000
    if class_a == "inf" and class_b == "inf":
        return a if a == b else 0x7FC0_0000
    if class_a == "inf":
        return a
    if class_b == "inf":
        return b
    exact = fp32_value(a) + fp32_value(b)
    if exact == 0:
        if class_a == "zero" and class_b == "zero" and a >> 31 and b >> 31:
            return 0x8000_0000
        return 0
    negative = exact < 0
    magnitude = abs(exact)
    ulp = Fraction(2) ** (floor_log2(magnitude) - 23)
    rounded = round_half_even(magnitude / ulp) * ulp
    if rounded >= OVERFLOW:
        return (0x8000_0000 if negative else 0) | 0x7F80_0000
    if rounded < MIN_NORMAL:
        return 0x8000_0000 if negative else 0
    return encode_fp32(negative, rounded)


def expected_bf16(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7F_FFFF
    negative = bits >> 31
    sign = 0x8000 if negative else 0
    if exponent == 0xFF:
        return 0x7FC0 if fraction else sign | 0x7F80
    if exponent == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** -149
    else:
        magnitude = Fraction(fraction + 2 ** 23) * Fraction(2) ** (exponent - 150)
    if magnitude == 0:
        return sign
    if magnitude < MIN_NORMAL:
        ulp = Fraction(2) ** -133
    else:
        ulp = Fraction(2) ** (floor_log2(magnitude) - 7)
    rounded = round_half_even(magnitude / ulp) * ulp
    if rounded >= OVERFLOW:
        return sign | 0x7F80
    if rounded < MIN_NORMAL:
        return sign | int(rounded / Fraction(2) ** -133)
    field = floor_log2(rounded)
    significand = rounded / Fraction(2) ** (field - 7)
    return sign | ((field + 127) << 7) | (int(significand) - 2 ** 7)


def expected_widen(bf16):
    exponent = (bf16 >> 7) & 0xFF
    sign = bf16 >> 15
    if exponent == 0:
        return 0x8000_0000 if sign else 0
    if exponent == 0xFF:
        return bf16 << 16
    value = fp32_value(bf16 << 16)
    return encode_fp32(value < 0, abs(value))


# operands

def random_operands(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return generator.getrandbits(32), generator.getrandbits(32)
    if kind == 1:
        a = generator.getrandbits(32)
        exponent = (a >> 23) & 0xFF
        near = max(0, min(0xFF, exponent + generator.randint(-2, 2)))
        b = ((a ^ 0x8000_0000) & 0x807F_FFFF) | (near << 23)
        return a, b ^ generator.getrandbits(generator.randint(0, 23))
    if kind == 2:
        a = generator.getrandbits(32) & 0x807F_FFFF | (generator.randint(1, 3) << 23)
        b = generator.getrandbits(32) & 0x807F_FFFF | (generator.randint(1, 3) << 23)
        return a, b
    if kind == 3:
        a = generator.getrandbits(32) & 0x807F_FFFF | (generator.randint(250, 254) << 23)
        b = generator.getrandbits(32) & 0x807F_FFFF | (generator.randint(250, 254) << 23)
        return a, b
    if kind == 4:
        a = generator.getrandbits(32) & 0x80FF_FFFF | (generator.randint(100, 150) << 23)
        return a, generator.getrandbits(16) << 16
    a = generator.getrandbits(32) & 0x807F_0000 | (generator.randint(110, 140) << 23)
    shift = generator.randint(24, 26)
    exponent = (a >> 23) & 0xFF
    return a, (generator.getrandbits(1) << 31) | (max(1, exponent - shift) << 23)


DIRECTED_ADD = [
    (0x0000_0000, 0x0000_0000),
    (0x8000_0000, 0x8000_0000),
    (0x8000_0000, 0x0000_0000),
    (0x0000_0001, 0x8000_0001),
    (0x8000_0001, 0x8000_0000),
    (0x007F_FFFF, 0x3F80_0000),
    (0x3F80_0000, 0xBF80_0000),
    (0x3F80_0000, 0x3380_0000),
    (0x3F80_0001, 0x3380_0000),
    (0x3F80_0000, 0x3380_0001),
    (0x7F7F_FFFF, 0x7F7F_FFFF),
    (0x7F7F_FFFF, 0x7300_0000),
    (0x7F7F_FFFF, 0x72FF_FFFF),
    (0xFF7F_FFFF, 0xF300_0000),
    (0x00C0_0000, 0x8080_0000),
    (0x80C0_0000, 0x0080_0000),
    (0x0080_0000, 0x0080_0000),
    (0x0100_0000, 0x8080_0001),
    (0x7F80_0000, 0x7F80_0000),
    (0x7F80_0000, 0xFF80_0000),
    (0xFF80_0000, 0x3F80_0000),
    (0x7FC0_0001, 0x3F80_0000),
    (0x7F80_0001, 0xFF80_0000),
    (0xFFFF_FFFF, 0x0000_0000),
    (0x4B80_0000, 0x3F80_0000),
    (0x3F80_0000, 0x2080_0000),
]


def test_arithmetic():
    for a, b in DIRECTED_ADD:
        check("add 0x%08x 0x%08x" % (a, b), model.fp32_add(a, b), expected_add(a, b))
        check("add 0x%08x 0x%08x" % (b, a), model.fp32_add(b, a), expected_add(b, a))
    generator = random.Random(20261225)
    for _ in range(RANDOM_PAIRS):
        a, b = random_operands(generator)
        check("add 0x%08x 0x%08x" % (a, b), model.fp32_add(a, b), expected_add(a, b))
    for bf16 in range(0x10000):
        check("widen 0x%04x" % bf16, model.bf16_to_fp32(bf16), expected_widen(bf16))
    for bits in [0x3F80_8000, 0x3F81_8000, 0x3F80_8001, 0x3F7F_FFFF, 0x7F7F_FFFF, 0xFF7F_FFFF, 0x8000_0000,
                 0x0000_8000, 0x0001_8000, 0x007F_FFFF, 0x7F80_0000, 0xFF80_0000]:
        check("round 0x%08x" % bits, model.fp32_to_bf16(bits), expected_bf16(bits))
    for _ in range(RANDOM_ROUNDINGS):
        bits = generator.getrandbits(32)
        if generator.randrange(4) == 0:
            bits = (bits & 0xFFFF_0000) | 0x8000
        check("round 0x%08x" % bits, model.fp32_to_bf16(bits), expected_bf16(bits))
    check("round NaN", model.fp32_to_bf16(0x7FC0_0001), 0x7FC0)


# examples of the interface specification

def test_specification_examples():
    descriptor = model.Descriptor(0x2_4680_0000, 24, 2, True)
    word = 0x0000_0323_00A5_C3F7
    fields = model.split_lookup(word)
    check("example fields", (fields["index"], fields["table"], fields["bag"], fields["last"]), (0x00A5_C3F7, 3, 9, 1))
    check("example error", model.lookup_error(word, descriptor), None)
    check("example shard", model.shard(0x00A5_C3F7, 2), 0x23)
    check("example rq_addr", model.request_address(descriptor, 0x00A5_C3F7), 0x8C02_4725_C3F7)
    check("example range", model.lookup_error(model.lookup_word(3, 0x0100_0000, 9, 1), descriptor), model.ERR_RANGE)
    check("widen 0x0001", model.bf16_to_fp32(0x0001), 0x0000_0000)
    check("widen 0x8001", model.bf16_to_fp32(0x8001), 0x8000_0000)
    check("widen 0x3F80", model.bf16_to_fp32(0x3F80), 0x3F80_0000)
    for fp32, bf16 in [(0x3F80_8000, 0x3F80), (0x3F81_8000, 0x3F82), (0x3F80_8001, 0x3F81), (0x3F7F_FFFF, 0x3F80),
                       (0x7F7F_FFFF, 0x7F80), (0x7FC0_0001, 0x7FC0), (0x8000_0000, 0x8000)]:
        check("rounding table 0x%08x" % fp32, model.fp32_to_bf16(fp32), bf16)
    for rows, want in [([0x4B80, 0x3F80, 0xCB80], 0x0000), ([0x4B80, 0xCB80, 0x3F80], 0x3F80)]:
        sums = model.reduce_rows([[value] * model.ROW_ELEMENTS for value in rows])
        check("order example %s" % rows, model.fp32_to_bf16(sums[0]), want)


# engine behaviour at the ports

def test_engine():
    rows = {}

    def dram(address):
        if address not in rows:
            rows[address] = [(address + element) & 0x3FFF | 0x3C00 for element in range(model.ROW_ELEMENTS)]
        return rows[address]

    engine = model.Engine(dram)
    engine.write_descriptor(1, model.Descriptor(0x100, 4, 0, True))
    engine.lookup(model.lookup_word(1, 2, 0, 0))
    engine.lookup(model.lookup_word(1, 2, 1, 1))
    engine.lookup(model.lookup_word(9, 2, 0, 0))
    engine.lookup(model.lookup_word(1, 16, 0, 0))
    engine.lookup(model.lookup_word(1, 3, 0, 0, reserved=1))
    engine.lookup(model.lookup_word(1, 5, 0, 1))
    engine.write_descriptor(1, model.Descriptor(0x900, 4, 0, True))
    engine.lookup(model.lookup_word(1, 2, 2, 1))
    engine.flush()
    check("counters", engine.counters, {"LOOKUP_COUNT": 7, "ERR_LOOKUP_COUNT": 3, "BAG_COUNT": 3})
    check("error bits", engine.err_status, 0b111)
    check("fetch range", engine.fetch_range(), (3, 4))
    check("request addresses", engine.request_addresses(), [0x0800_0000_0102, 0x0800_0000_0902, 0x1400_0000_0105])
    pooled = engine.pooled()
    check("output order", [bag for bag, _ in pooled], [0, 1, 2])
    single = model.pack_beats([model.fp32_to_bf16(model.bf16_to_fp32(value)) for value in rows[0x0800_0000_0102]])
    check("one-row bag", pooled[1][1], single)
    zero_row = [0] * model.ROW_ELEMENTS
    sums = model.reduce_rows([rows[0x0800_0000_0102], zero_row, zero_row, zero_row, rows[0x1400_0000_0105]])
    check("bag with error rows", pooled[0][1], model.pack_beats([model.fp32_to_bf16(total) for total in sums]))

    # a closed bag reused while an older bag is open stalls the intake for good
    engine = model.Engine(dram)
    engine.write_descriptor(0, model.Descriptor(0, 8, 0, True))
    engine.lookup(model.lookup_word(0, 1, 1, 0))
    engine.lookup(model.lookup_word(0, 2, 0, 1))
    try:
        engine.lookup(model.lookup_word(0, 3, 0, 1))
        failures.append("reuse of a closed bag behind an open bag did not stall")
    except model.EngineStall:
        pass

    # reuse once every older bag is closed
    engine = model.Engine(dram)
    engine.write_descriptor(0, model.Descriptor(0, 8, 0, True))
    engine.lookup(model.lookup_word(0, 1, 1, 1))
    engine.lookup(model.lookup_word(0, 2, 0, 1))
    engine.lookup(model.lookup_word(0, 3, 0, 1))
    engine.flush()
    check("reuse order", [bag for bag, _ in engine.pooled()], [1, 0, 0])


def main():
    test_arithmetic()
    test_specification_examples()
    test_engine()
    for line in failures[:20]:
        print(line)
    if failures:
        print("FAIL: %d checks failed" % len(failures))
        return 1
    print("PASS: reference model arithmetic, specification examples and engine checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
