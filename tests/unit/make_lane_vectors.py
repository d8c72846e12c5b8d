#!/usr/bin/env python3
"""Write the lane testbench's vectors: first row flag, accumulator, BF16 element, expected sum."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import egr_model as model
from test_model import random_operands

COMMAND = "python3 tests/unit/make_lane_vectors.py"
SEED = 20270311
RANDOM_VECTORS = 12000
CHAINS = 64
CHAIN_ROWS = 32
NEGATIVE_ZERO = 0x8000_0000

FAR_DISTANCES = [31, 32, 40, 64, 100, 150, 200, 253]


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7F_FFFF)


def bf16(sign, exponent, fraction):
    return (sign << 15) | ((exponent & 0xFF) << 7) | (fraction & 0x7F)


def expected(first_row, accumulator, element):
    # a first row is the sum of the element with -0, which keeps its value and makes a NaN canonical
    if first_row:
        return model.fp32_add(NEGATIVE_ZERO, model.bf16_to_fp32(element))
    return model.fp32_add(accumulator, model.bf16_to_fp32(element))


def fraction_pattern(generator, bits):
    mask = (1 << bits) - 1
    choice = generator.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return mask
    if choice == 2:
        return 1 << generator.randrange(bits)
    if choice == 3:
        return mask ^ (1 << generator.randrange(bits))
    return generator.getrandbits(bits)


# every alignment distance, either operand larger, both effective operations

def alignment_vectors(generator):
    pairs = []
    for distance in list(range(0, 31)) + FAR_DISTANCES:
        for accumulator_larger in (True, False):
            for subtract in (0, 1):
                for _ in range(8):
                    big_exponent = generator.randint(distance + 1, 254)
                    small_exponent = big_exponent - distance
                    sign = generator.getrandbits(1)
                    accumulator_fraction = fraction_pattern(generator, 23)
                    element_fraction = fraction_pattern(generator, 7)
                    if accumulator_larger:
                        accumulator = fp32(sign, big_exponent, accumulator_fraction)
                        element = bf16(sign ^ subtract, small_exponent, element_fraction)
                    else:
                        accumulator = fp32(sign ^ subtract, small_exponent, accumulator_fraction)
                        element = bf16(sign, big_exponent, element_fraction)
                    pairs.append((accumulator, element))
    return pairs


# carry and borrow runs ending at every bit of the accumulator's significand

def carry_vectors(generator):
    pairs = []
    for distance in range(0, 27):
        for top in range(0, 23):
            for subtract in (0, 1):
                run = (1 << (top + 1)) - 1
                above = generator.getrandbits(23) & ~run & 0x7F_FFFF
                if subtract:
                    fraction = above | (1 << (top + 1)) if top < 22 else above
                else:
                    fraction = (above & ~(1 << (top + 1))) | run
                exponent = generator.randint(distance + 1, 254)
                sign = generator.getrandbits(1)
                accumulator = fp32(sign, exponent, fraction)
                element = bf16(sign ^ subtract, exponent - distance, generator.getrandbits(7) | 1)
                pairs.append((accumulator, element))
    return pairs


# near cancellation at distances 0 and 1, for every length of the difference

def cancellation_vectors(generator):
    pairs = []
    for length in range(1, 25):
        for distance in (0, 1):
            for element_larger in (False, True):
                for exponent in (generator.randint(30, 220), generator.randint(1, 26)):
                    element_fraction = generator.getrandbits(7)
                    if distance == 1:
                        element_fraction = 0 if element_larger else 0x7F ^ generator.getrandbits(2)
                    element_significand = (0x80 | element_fraction) << 16
                    offset = (1 << (length - 1)) | generator.getrandbits(length - 1) if length > 1 else 1
                    if distance == 0:
                        significand = element_significand - offset if element_larger else element_significand + offset
                        accumulator_exponent = exponent
                        element_exponent = exponent
                    elif element_larger:
                        significand = 2 * element_significand - offset
                        accumulator_exponent = exponent
                        element_exponent = exponent + 1
                    else:
                        significand = (element_significand + offset) >> 1
                        accumulator_exponent = exponent + 1
                        element_exponent = exponent
                    if not 0x80_0000 <= significand <= 0xFF_FFFF:
                        continue
                    sign = generator.getrandbits(1)
                    accumulator = fp32(sign, accumulator_exponent, significand)
                    element = bf16(sign ^ 1, element_exponent, element_fraction)
                    pairs.append((accumulator, element))
    return pairs


# ties, half and quarter units in the last place, and carries out of rounding

def rounding_vectors(generator):
    pairs = []
    low_patterns = [0x00_0000, 0x00_0001, 0x00_0002, 0x00_0003, 0x7F_FFFF, 0x7F_FFFE, 0x40_0000, 0x7F_0000]
    for distance in range(20, 28):
        for low in low_patterns:
            for element_fraction in (0x00, 0x01, 0x40, 0x41, 0x7F):
                for subtract in (0, 1):
                    exponent = generator.randint(distance + 1, 254)
                    sign = generator.getrandbits(1)
                    fraction = low if low > 3 else (generator.getrandbits(21) << 2) | low
                    accumulator = fp32(sign, exponent, fraction)
                    element = bf16(sign ^ subtract, exponent - distance, element_fraction)
                    pairs.append((accumulator, element))
    return pairs


# zeros, subnormals, limits, infinities and NaNs on both inputs

def special_vectors(generator):
    accumulators = [0x0000_0000, 0x8000_0000, 0x0000_0001, 0x807F_FFFF, 0x0080_0000, 0x8080_0000, 0x0080_0001,
                    0x7F7F_FFFF, 0xFF7F_FFFF, 0x7F7F_0000, 0x7F80_0000, 0xFF80_0000, 0x7FC0_0000, 0x7F80_0001,
                    0xFFFF_FFFF, 0x3F80_0000, 0xBF80_0000, 0x4B80_0000, 0x0100_0000, 0x8100_0001]
    elements = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0081, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80,
                0x7FC0, 0x7F81, 0xFFFF, 0x3F80, 0xBF80, 0xCB80, 0x0100, 0x8100, 0x7F00]
    pairs = [(accumulator, element) for accumulator in accumulators for element in elements]
    pairs += [(generator.getrandbits(32), element) for element in elements]
    return pairs


# sums as the accumulator forms them, each chain from a first row

def chain_vectors(generator):
    records = []
    for _ in range(CHAINS):
        accumulator = generator.getrandbits(32)
        for index in range(CHAIN_ROWS):
            sign = generator.getrandbits(1)
            element = bf16(sign, generator.randint(118, 134), generator.getrandbits(7))
            first_row = index == 0
            total = expected(first_row, accumulator, element)
            records.append((first_row, accumulator, element, total))
            accumulator = total
    return records


def random_vectors(generator):
    records = []
    while len(records) < RANDOM_VECTORS:
        first_row = generator.randrange(16) == 0
        if generator.randrange(2):
            a, b = random_operands(generator)
            accumulator, element = (a, b >> 16) if generator.getrandbits(1) else (b, a >> 16)
        else:
            distance = min(int(generator.expovariate(0.15)), 40)
            exponent = generator.randint(distance + 1, 254)
            subtract = int(generator.random() < 0.7)
            sign = generator.getrandbits(1)
            accumulator = fp32(sign, exponent, generator.getrandbits(23))
            element = bf16(sign ^ subtract, exponent - distance, generator.getrandbits(7))
            if generator.getrandbits(1):
                accumulator, element = fp32(sign, exponent - distance, generator.getrandbits(23)), \
                    bf16(sign ^ subtract, exponent, generator.getrandbits(7))
        records.append((first_row, accumulator, element, expected(first_row, accumulator, element)))
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)

    generator = random.Random(args.seed)
    pairs = []
    for family in (alignment_vectors, carry_vectors, cancellation_vectors, rounding_vectors, special_vectors):
        pairs += family(generator)
    records = [(False, accumulator, element, expected(False, accumulator, element)) for accumulator, element in pairs]
    for element in range(0, 0x10000, 0x0101):
        records.append((True, generator.getrandbits(32), element, expected(True, 0, element)))
    records += chain_vectors(generator)
    records += random_vectors(generator)

    with open(args.output, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % COMMAND)
        handle.write("// count, then per line: first row, accumulator (FP32), element (BF16), expected sum (FP32)\n")
        handle.write("%08x\n" % len(records))
        for first_row, accumulator, element, total in records:
            handle.write("%08x %08x %08x %08x\n" % (int(first_row), accumulator & 0xFFFF_FFFF, element & 0xFFFF, total))
    print("%d lane vectors in %s" % (len(records), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
