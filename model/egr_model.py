#!/usr/bin/env python3
"""Port-level reference model of the Cavally-EGR engine.

The model has no timing, so it cannot say which lookups share a fetch. It
gives the fetch count as a range, and the pooled sums do not depend on it.
"""

import argparse
import sys

MASK32 = 0xFFFF_FFFF
CANONICAL_NAN32 = 0x7FC0_0000
CANONICAL_NAN16 = 0x7FC0

TABLES = 32
BAGS = 16
ROW_ELEMENTS = 64
BEAT_ELEMENTS = 16
BEATS = ROW_ELEMENTS // BEAT_ELEMENTS

ERR_RESERVED = 0
ERR_TABLE = 1
ERR_RANGE = 2
ERR_TAG = 3
ERR_FRAMING = 4


# arithmetic

def bf16_to_fp32(value):
    value &= 0xFFFF
    if (value >> 7) & 0xFF == 0:
        return (value & 0x8000) << 16
    return value << 16


def is_nan32(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7F_FFFF != 0


def is_inf32(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7F_FFFF == 0


def _signed_significand(value):
    """Return (signed integer m, biased exponent e) with value = m * 2**(e - 150).

    Zeros and subnormals give m = 0.
    """
    exponent = (value >> 23) & 0xFF
    if exponent == 0:
        return 0, 1
    significand = (value & 0x7F_FFFF) | 0x80_0000
    if value >> 31:
        significand = -significand
    return significand, exponent


def fp32_add(a, b):
    a &= MASK32
    b &= MASK32
    if is_nan32(a) or is_nan32(b):
        return CANONICAL_NAN32
    if is_inf32(a) or is_inf32(b):
        if is_inf32(a) and is_inf32(b) and (a ^ b) >> 31:
            return CANONICAL_NAN32
        return a if is_inf32(a) else b

    sign_a = a >> 31
    sign_b = b >> 31
    significand_a, exponent_a = _signed_significand(a)
    significand_b, exponent_b = _signed_significand(b)

    # exact sum on the grid of the smaller exponent
    base_exponent = min(exponent_a, exponent_b)
    total = (significand_a << (exponent_a - base_exponent)) + (significand_b << (exponent_b - base_exponent))
    if total == 0:
        if significand_a == 0 and significand_b == 0:
            return (sign_a & sign_b) << 31
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # round to 24 significant bits, ties to even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
    else:
        quotient = magnitude << -shift
    biased = base_exponent + shift
    if biased <= 0:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | 0x7F80_0000
    return (sign << 31) | (biased << 23) | (quotient & 0x7F_FFFF)


def fp32_to_bf16(value):
    value &= MASK32
    if is_nan32(value):
        return CANONICAL_NAN16
    return ((value + 0x7FFF + ((value >> 16) & 1)) >> 16) & 0xFFFF


def reduce_rows(rows):
    """Sum rows of BF16 elements in the given order and return FP32 sums."""
    sums = [bf16_to_fp32(element) for element in rows[0]]
    for row in rows[1:]:
        sums = [fp32_add(total, bf16_to_fp32(element)) for total, element in zip(sums, row)]
    return sums


def pack_beats(elements):
    """Pack 64 16-bit elements into four 256-bit beats, element 16n+i in bits 16i+15:16i of beat n."""
    beats = []
    for beat in range(BEATS):
        word = 0
        for i in range(BEAT_ELEMENTS):
            word |= (elements[BEAT_ELEMENTS * beat + i] & 0xFFFF) << (16 * i)
        beats.append(word)
    return beats


# lookup word, descriptor, request address

def lookup_word(table, index, bag, last, reserved=0):
    return ((reserved & 0x3F_FFFF) << 42) | ((last & 1) << 41) | ((bag & 0xF) << 37) | ((table & 0x1F) << 32) | (index & MASK32)


def split_lookup(word):
    return {
        "index": word & MASK32,
        "table": (word >> 32) & 0x1F,
        "bag": (word >> 37) & 0xF,
        "last": (word >> 41) & 1,
        "reserved": (word >> 42) & 0x3F_FFFF,
    }


class Descriptor:
    def __init__(self, base=0, log2_rows=0, hash_shift=0, valid=False):
        self.base = base & ((1 << 36) - 1)
        self.log2_rows = log2_rows & 0x1F
        self.hash_shift = hash_shift & 0x1F
        self.valid = bool(valid)

    @classmethod
    def from_registers(cls, desc_lo, desc_hi):
        base = ((desc_hi & 0xF) << 32) | (desc_lo & MASK32)
        return cls(base, (desc_hi >> 8) & 0x1F, (desc_hi >> 16) & 0x1F, (desc_hi >> 31) & 1)

    def registers(self):
        desc_lo = self.base & MASK32
        desc_hi = ((self.base >> 32) & 0xF) | (self.log2_rows << 8) | (self.hash_shift << 16) | (int(self.valid) << 31)
        return desc_lo, desc_hi

    def word(self):
        return self.base | (self.log2_rows << 36) | (self.hash_shift << 41)


def shard(index, hash_shift):
    x = (index & MASK32) >> hash_shift
    return (x & 0x3F) ^ ((x >> 6) & 0x3F) ^ ((x >> 12) & 0x3F) ^ ((x >> 18) & 0x3F) ^ ((x >> 24) & 0x3F) ^ ((x >> 30) & 0x3)


def request_address(descriptor, index):
    row_address = (descriptor.base + (index & MASK32)) & ((1 << 42) - 1)
    return (shard(index, descriptor.hash_shift) << 42) | row_address


def lookup_error(word, descriptor):
    """Return the error bit of a lookup, or None when it passes its checks."""
    if (word >> 42) & 0x3F_FFFF:
        return ERR_RESERVED
    if not descriptor.valid:
        return ERR_TABLE
    if (word & MASK32) >= (1 << descriptor.log2_rows):
        return ERR_RANGE
    return None


# engine

class EngineStall(Exception):
    """The lookup sequence stalls the engine for good."""


class BagInstance:
    def __init__(self, bag, sequence):
        self.bag = bag
        self.sequence = sequence
        self.rows = []
        self.lookups = []
        self.closed = False


class Engine:
    """Engine state between accepted lookups, with the row contents given by dram(rq_addr)."""

    def __init__(self, dram):
        self.dram = dram
        self.descriptors = [Descriptor() for _ in range(TABLES)]
        self.epoch = [0] * TABLES
        self.bags = [None] * BAGS
        self.open_order = []
        self.finished = []
        self.opened = 0
        self.fetch_groups = {}
        self.requests = []
        self.counters = {
            "LOOKUP_COUNT": 0,
            "ERR_LOOKUP_COUNT": 0,
            "BAG_COUNT": 0,
        }
        self.err_status = 0

    def write_descriptor(self, table, descriptor):
        self.descriptors[table] = descriptor
        self.epoch[table] += 1

    def write_descriptor_registers(self, table, desc_lo, desc_hi):
        self.write_descriptor(table, Descriptor.from_registers(desc_lo, desc_hi))

    def _retire_closed_head(self):
        while self.open_order and self.open_order[0].closed:
            instance = self.open_order.pop(0)
            self.bags[instance.bag] = None
            self.finished.append(instance)
            self.counters["BAG_COUNT"] = (self.counters["BAG_COUNT"] + 1) & MASK32

    def lookup(self, word):
        fields = split_lookup(word)
        bag = fields["bag"]
        instance = self.bags[bag]

        # a closed bag must leave before its number opens again
        if instance is not None and instance.closed:
            position = self.open_order.index(instance)
            if not all(older.closed for older in self.open_order[:position]):
                raise EngineStall(
                    "lookup for closed bag %d waits behind an older open bag, which no later lookup can close" % bag)
            self._retire_closed_head()
            instance = None
        if instance is None:
            instance = BagInstance(bag, self.opened)
            self.opened += 1
            self.bags[bag] = instance
            self.open_order.append(instance)

        self.counters["LOOKUP_COUNT"] = (self.counters["LOOKUP_COUNT"] + 1) & MASK32
        descriptor = self.descriptors[fields["table"]]
        error = lookup_error(word, descriptor)
        record = {"word": word, "error": error, "address": None}
        if error is not None:
            self.counters["ERR_LOOKUP_COUNT"] = (self.counters["ERR_LOOKUP_COUNT"] + 1) & MASK32
            self.err_status |= 1 << error
            instance.rows.append([0] * ROW_ELEMENTS)
        else:
            address = request_address(descriptor, fields["index"])
            key = (fields["table"], fields["index"], self.epoch[fields["table"]])
            self.fetch_groups.setdefault(key, []).append(address)
            self.requests.append(address)
            row = list(self.dram(address))
            if len(row) != ROW_ELEMENTS:
                raise ValueError("row at 0x%012x has %d elements" % (address, len(row)))
            record["address"] = address
            instance.rows.append(row)
        instance.lookups.append(record)
        if fields["last"]:
            instance.closed = True
        return record

    def flush(self):
        """Let every closed bag that can leave in open order leave."""
        self._retire_closed_head()

    def pooled(self):
        """Finished bags in output order, each as (bag, four 256-bit beats)."""
        result = []
        for instance in self.finished:
            sums = reduce_rows(instance.rows)
            result.append((instance.bag, pack_beats([fp32_to_bf16(total) for total in sums])))
        return result

    def fetch_range(self):
        """Fewest and most requests that the accepted lookups can issue."""
        return len(self.fetch_groups), len(self.requests)

    def request_addresses(self):
        return sorted(set(self.requests))

    def open_bags(self):
        return [instance.bag for instance in self.open_order]


# scenario files

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a scenario through the reference model and compare its pooled beats.")
    parser.add_argument("scenario", help="path prefix of the scenario files, such as tests/cases/scenario_basic")
    arguments = parser.parse_args(argv)

    commands = read_hex_words(arguments.scenario + ".commands.hex")
    rows_words = read_hex_words(arguments.scenario + ".rows.hex")
    pooled_words = read_hex_words(arguments.scenario + ".pooled.hex")

    rows = {}
    for position in range(1, 1 + 5 * rows_words[0], 5):
        beats = rows_words[position + 1:position + 5]
        elements = [(beats[n] >> (16 * i)) & 0xFFFF for n in range(BEATS) for i in range(BEAT_ELEMENTS)]
        rows[rows_words[position]] = elements

    def dram(address):
        if address not in rows:
            raise KeyError("no row for request address 0x%012x" % address)
        return rows[address]

    engine = Engine(dram)
    for position in range(1, 1 + 3 * commands[0], 3):
        kind, first, second = commands[position:position + 3]
        if kind == 0:
            engine.lookup(first)
        elif kind == 1:
            engine.write_descriptor_registers(first, second & MASK32, second >> 32)
        else:
            raise ValueError("unknown command kind %d" % kind)
    engine.flush()

    expected = []
    for position in range(1, 1 + 5 * pooled_words[0], 5):
        expected.append((pooled_words[position], pooled_words[position + 1:position + 5]))
    pooled = engine.pooled()
    if pooled != expected:
        for number, (got, want) in enumerate(zip(pooled, expected)):
            if got != want:
                print("bag %d of the output (bag number %d) differs" % (number, want[0]))
                break
        print("FAIL %s: %d bags from the model, %d expected" % (arguments.scenario, len(pooled), len(expected)))
        return 1
    print("PASS %s: %d bags" % (arguments.scenario, len(pooled)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
