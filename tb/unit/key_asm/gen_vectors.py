#!/usr/bin/env python3
"""Key assembler test vectors"""

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import keys, rows  # noqa: E402
from model.rows import (INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE,  # noqa: E402
                        DEC64, DEC128, STR8, STR16, UUID, FIXED_WIDTH, PREFIX_WIDTH)

KEY_BYTES = {"A": 32, "B": 16}
LANES = {"A": 4, "B": 8}
ROW_BUFFERS = {"A": 3, "B": 2}
CORE_HZ = 90e6
ROWS_BYTES_PER_S = 1.4e9
PREDICTION_TOLERANCE = 3
ALL_TYPES = [INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE, DEC64, DEC128, STR8, STR16, UUID]

# UUID halves that differ in their first or last byte and across the sign bit
UUID_HALVES = [bytes.fromhex(h) for h in (
    "0000000000000000", "0000000000000001", "0100000000000000", "7fffffffffffffff",
    "8000000000000000", "80000000000000ff", "fffffffffffffffe", "ffffffffffffffff")]

FLOAT_SPECIALS = {
    FLOAT32: [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0xFFFFFFFF, 0x00000001, 0x80000001, 0x7F7FFFFF, 0xFF7FFFFF],
    FLOAT64: [0x0000000000000000, 0x8000000000000000, 0x7FF0000000000000,
              0xFFF0000000000000, 0x7FF8000000000000, 0xFFF8000000000000,
              0x7FF0000000000001, 0xFFFFFFFFFFFFFFFF, 0x0000000000000001,
              0x8000000000000001, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF],
}


def walker_steps(types) -> int:
    """One step a column, taking the next column too when it is fixed-width."""
    steps, column = 0, 0
    while column < len(types):
        steps += 1
        column += 2 if column + 1 < len(types) and types[column + 1] in FIXED_WIDTH else 1
    return steps


def key_operations(schema: dict, data: bytes, key_bytes: int) -> int:
    """Sequencer operations, up to the one that fills the key."""
    types = schema["column_types"]
    spans = keys.walk(types, data, int.from_bytes(data[0:2], "little"))
    nulls = int.from_bytes(data[4:6], "little")
    filled = operations = 0
    for desc in schema["keys"][:key_bytes // 4]:
        column = desc["column"]
        type_code = types[column]
        marker = 1 if desc["nullable"] else 0

        # key bytes that each operation of the column adds
        if marker and nulls >> column & 1:
            sizes = [1 + FIXED_WIDTH.get(type_code, 0)]
        elif type_code in PREFIX_WIDTH:
            chars = spans[column][1] - PREFIX_WIDTH[type_code]
            sizes = [2 * min(2, chars - 2 * op) for op in range(max(1, math.ceil(chars / 2)))]
            sizes[0] += marker
            sizes[-1] += 2
        elif FIXED_WIDTH[type_code] == 16:
            sizes = [marker + 8, 8]
        else:
            sizes = [marker + FIXED_WIDTH[type_code]]

        for size in sizes:
            operations += 1
            filled += size
            if filled >= key_bytes:
                return operations
    return max(operations, 1)


def collation_reads(schema: dict, data: bytes, key_bytes: int) -> list[list[int]]:
    """Collation entries that each sequencer operation of a good row reads
    and checks: a string operation's characters only, up to the operation
    that fills the key."""
    types = schema["column_types"]
    spans = keys.walk(types, data, int.from_bytes(data[0:2], "little"))
    nulls = int.from_bytes(data[4:6], "little")
    filled = 0
    reads = []
    for desc in schema["keys"][:key_bytes // 4]:
        column = desc["column"]
        type_code = types[column]
        marker = 1 if desc["nullable"] else 0

        # key bytes and entries of each operation of the column
        if marker and nulls >> column & 1:
            operations = [(1 + FIXED_WIDTH.get(type_code, 0), [])]
        elif type_code in PREFIX_WIDTH:
            offset, size = spans[column]
            chars = data[offset + PREFIX_WIDTH[type_code]:offset + size]
            count = max(1, math.ceil(len(chars) / 2))
            base = 256 * desc["collation"]
            operations = []
            for op in range(count):
                pair = chars[2 * op:2 * op + 2]
                operations.append((2 * len(pair) + (marker if op == 0 else 0)
                                   + (2 if op == count - 1 else 0), [base + x for x in pair]))
        elif FIXED_WIDTH[type_code] == 16:
            operations = [(marker + 8, []), (8, [])]
        else:
            operations = [(marker + FIXED_WIDTH[type_code], [])]

        for size, entries in operations:
            reads.append(entries)
            filled += size
            if filled >= key_bytes:
                return reads
    return reads


def row_figures(schema: dict, data: bytes, key_bytes: int, error: bool) -> tuple[int, int, int]:
    """Units u, walker steps s and operations o of a row; an error row takes
    no step and one operation."""
    units = len(rows.units(data))
    if error:
        return units, 0, 1
    return units, walker_steps(schema["column_types"]), key_operations(schema, data, key_bytes)


def cycle_bound(u: int, s: int, o: int, buffers: int, refill: bool) -> float:
    """Cycles a row of one lane; the dispatcher's refill adds three cycles to
    the write, to every buffer's hold and to every walker slot's hold."""
    extra = 3 if refill else 0
    terms = [u + extra, s, o + 2, (u + s + o + 6 + extra) / buffers]

    # With more than two buffers a row waits for the row two places before
    # it to leave the walker, whose slot it takes
    if buffers > 2:
        terms.append((u + s + 3 + extra) / 2)
    return max(terms)


def lane_budget(variant: str, length: int) -> float:
    """Cycles a row of one lane that three full links leave at a row length."""
    return CORE_HZ * LANES[variant] * 8 * math.ceil(length / 8) / ROWS_BYTES_PER_S


class Vectors:
    """Writes the records that the testbench reads."""

    def __init__(self, variant: str, seed: int, refill: bool):
        self.variant = variant
        self.refill = refill
        self.buffers = ROW_BUFFERS[variant]
        self.key_bytes = KEY_BYTES[variant]
        self.key_cols = self.key_bytes // 4
        self.rng = random.Random(seed)
        self.lines = []
        self.collation = keys.identity_collation()
        self.schemas = [None, None]
        self.rows = 0
        self.errors = 0
        self.group_name = None
        self.group_figures = []
        self.bad_entries = set()
        self.events = []

    # Records
    def schema(self, bank: int, schema: dict, raw_types=None) -> None:
        types = list(raw_types if raw_types is not None else schema["column_types"])
        types += [0] * (16 - len(types))
        descs = []
        for k in range(self.key_cols):
            if k < len(schema["keys"]):
                d = schema["keys"][k]
                descs.append(d["column"] | d["descending"] << 4 | d["nullable"] << 5
                             | d["nulls_last"] << 6 | d["collation"] << 7)
            else:
                descs.append(0)
        self.schemas[bank] = schema
        self.lines.append("S %x %x %x %s %s" % (
            bank, schema["column_count"], len(schema["keys"]),
            " ".join("%x" % t for t in types[:16]), " ".join("%x" % d for d in descs)))

    def collate(self, entry: int, weight: int) -> None:
        self.collation[entry] = weight
        self.bad_entries.discard(entry)
        self.lines.append("C %x %x" % (entry, weight))

    def flip(self, entry: int, bit: int, weight: int | None = None) -> None:
        """Write an entry with one stored bit inverted, weight or parity."""
        if weight is None:
            weight = self.collation[entry]
        self.collation[entry] = weight
        self.bad_entries.add(entry)
        self.lines.append("F %x %x %d" % (entry, weight, bit))

    def check_events(self) -> None:
        """Compare the parity events of the rows since the last check."""
        self.lines.append("Q %d%s" % (len(self.events), "".join(" %x" % e for e in self.events)))
        self.events = []

    def timing(self, gap: int, stall: int, late: int) -> None:
        self.lines.append("T %d %d %d %d" % (gap, stall, late, int(self.refill)))

    def group(self, name: str, budget_length: int = 0) -> None:
        self.group_name = name
        self.group_budget = lane_budget(self.variant, budget_length) if budget_length else 0.0
        self.group_figures = []
        self.lines.append("G %s" % name)

    def end_group(self, figures=None) -> None:
        """Close a group with its figures, its mean bound and its budget. A
        group whose rows share one u, s and o has one bound, which its rate
        must meet within the tolerance."""
        found = self.group_figures
        if figures is not None:
            assert all(f == figures for f in found), f"{self.group_name}: rows are not {figures}"
        bound = sum(cycle_bound(*f, self.buffers, self.refill) for f in found) / len(found)
        ranges = [(min(f[i] for f in found), max(f[i] for f in found)) for i in range(3)]
        tolerance = PREDICTION_TOLERANCE if len(set(found)) == 1 else 0
        self.lines.append("H %d %d %d %d %d %d %d %d %d" % (
            round(self.group_budget * 100), round(bound * 100), tolerance,
            *(value for pair in ranges for value in pair)))
        summary = ", ".join("%s %s" % (name, low if low == high else "%d-%d" % (low, high))
                            for name, (low, high) in zip("uso", ranges))
        print(f"gen: group {self.group_name}: {summary}, bound {bound:.2f}"
              + (f", budget {self.group_budget:.2f}" if self.group_budget else "")
              + (f", checked within {tolerance} %" if tolerance else ""))
        self.group_name = None

    def reset(self) -> None:
        self.lines.append("Z")

    def row(self, bank: int, data: bytes, info_error: bool = False, units: int | None = None) -> None:
        schema = self.schemas[bank]
        if info_error:
            key, cause = None, "info"
        else:
            key, cause = keys.build_key(schema, data, self.collation, self.key_bytes)

        # An operation that reads a bad entry fails the row and gives one
        # event, with the first bad entry that it reads
        checked = cause
        if cause is None:
            for entries in collation_reads(schema, data, self.key_bytes):
                bad = [e for e in entries if e in self.bad_entries]
                if bad:
                    self.events.append(bad[0])
                    key, cause = None, "parity"
        unit_list = rows.units(data)
        if units is not None:
            unit_list = unit_list[:units]
        self.lines.append("R %x %x %x" % (bank, int(info_error), len(unit_list)))
        self.lines += ["U %016x" % u for u in unit_list]
        value = int.from_bytes(key, "big") if key is not None else 0
        self.lines.append("X %x %0*x" % (int(cause is not None), 2 * self.key_bytes, value))
        if self.group_name is not None:
            self.group_figures.append(row_figures(schema, data, self.key_bytes, checked is not None))
        self.rows += 1
        self.errors += cause is not None

    def write(self, path: str) -> None:
        self.lines.append("E")
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")

    # Values
    def value(self, type_code: int, short: bool = False, alphabet=None):
        rng = self.rng
        if type_code in (FLOAT32, FLOAT64):
            if rng.random() < 0.3:
                width = FIXED_WIDTH[type_code]
                return rng.choice(FLOAT_SPECIALS[type_code]).to_bytes(width, "little")
            value = rng.choice([rng.uniform(-1e6, 1e6), rng.uniform(-1, 1), float(rng.randint(-3, 3))])
            return struct.pack("<f" if type_code == FLOAT32 else "<d", value)
        if type_code in (STR8, STR16):
            longest = 3 if short else rng.choice([2, 8, 20, 40])
            length = rng.randint(0, longest)
            chars = alphabet or bytes(range(256))
            return bytes(rng.choice(chars) for _ in range(length))
        if type_code == UUID:
            if rng.random() < 0.5:
                return rng.randbytes(16)
            return rng.choice(UUID_HALVES) + rng.choice(UUID_HALVES)
        bits = 8 * FIXED_WIDTH[type_code]
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        return rng.choice([low, high, 0, -1, 1, rng.randint(low, high),
                           max(low, min(high, rng.randint(-300, 300)))])

    def random_row(self, bank: int, null_rate: float = 0.3, short: bool = False,
                   alphabet=None, limit: int = 256) -> bytes:
        schema = self.schemas[bank]
        while True:
            values = [self.value(t, short, alphabet) for t in schema["column_types"]]
            nulls = [self.rng.random() < null_rate for _ in values]
            data = rows.encode_row(schema, values, nulls)
            if len(data) <= limit:
                return data

    def random_keys(self, columns: int, count: int, collations=(0,)) -> list:
        rng = self.rng
        return [{"column": rng.randrange(columns), "descending": rng.random() < 0.5,
                 "nullable": rng.random() < 0.5, "nulls_last": rng.random() < 0.5,
                 "collation": rng.choice(collations)} for _ in range(count)]


def make_schema(types, key_list) -> dict:
    return {"column_count": len(types), "column_types": list(types), "keys": key_list}


def key(column, descending=False, nullable=False, nulls_last=False, collation=0) -> dict:
    return {"column": column, "descending": descending, "nullable": nullable,
            "nulls_last": nulls_last, "collation": collation}


def cover_types(v: Vectors) -> None:
    """Every type in both orders and both null placements."""
    print("gen: every type, order and null placement")
    for type_code in ALL_TYPES:
        for descending in (False, True):
            for nullable, nulls_last in ((False, False), (True, False), (True, True)):
                types = [INT32, type_code, STR8, type_code]
                key_list = [key(1, descending, nullable, nulls_last),
                            key(3, not descending, nullable, not nulls_last)]
                v.schema(0, make_schema(types, key_list))
                for _ in range(6):
                    v.row(0, v.random_row(0, null_rate=0.3))


def cover_random(v: Vectors, count: int) -> None:
    """Random schemas of up to sixteen columns with full key lists."""
    print(f"gen: {count} random schemas")
    rng = v.rng
    for n in range(count):
        columns = rng.randint(1, 16)
        types = [rng.choice(ALL_TYPES) for _ in range(columns)]
        key_list = v.random_keys(columns, rng.randint(0, v.key_cols))
        bank = n % 2
        v.schema(bank, make_schema(types, key_list))
        for _ in range(8):
            v.row(bank, v.random_row(bank, null_rate=rng.choice([0.0, 0.2, 0.6]),
                                     short=rng.random() < 0.5))


def cover_uuid(v: Vectors) -> None:
    """UUID key columns at every key position, behind strings and narrow
    fields, in every order and null placement."""
    print("gen: UUID at every key position")
    rng = v.rng
    placements = [(descending, nullable, nulls_last) for descending in (False, True)
                  for nullable, nulls_last in ((False, False), (True, False), (True, True))]
    for position in range(v.key_cols):
        # strings ahead of the UUIDs in the row, narrow key fields ahead in the key
        types = [STR16, STR8] + [INT8] * max(position - 1, 0) + [UUID, UUID]
        ahead = ([key(1)] if position else []) + [key(2 + c) for c in range(position - 1)]
        first = len(types) - 2
        for descending, nullable, nulls_last in placements:
            key_list = ahead + [key(first, descending, nullable, nulls_last),
                                key(first + 1, not descending, not nullable, nulls_last)]
            v.schema(position % 2, make_schema(types, key_list[:v.key_cols]))
            for _ in range(4):
                values = [bytes(rng.randrange(256) for _ in range(rng.randint(0, 30))),
                          bytes(rng.choice(b"ab") for _ in range(rng.randint(0, 3)))]
                values += [rng.randint(-1, 1) for _ in range(position - 1)]
                values += [v.value(UUID), v.value(UUID)]
                nulls = [rng.random() < 0.3 for _ in types]
                v.row(position % 2, rows.encode_row(v.schemas[position % 2], values, nulls))


def cover_truncation(v: Vectors) -> None:
    """Keys that end inside a field, and keys padded with zeros."""
    print("gen: truncation and padding")
    types = [DEC128, STR16, INT64, STR8, DEC128, FLOAT64, STR8, INT8, DEC64]
    for first in range(len(types)):
        order = [(first + i) % len(types) for i in range(v.key_cols)]
        key_list = [key(c, c % 2 == 1, c % 3 != 0, c % 4 == 1) for c in order]
        v.schema(1, make_schema(types, key_list))
        for _ in range(6):
            v.row(1, v.random_row(1, null_rate=0.25))
    v.schema(0, make_schema([STR16], [key(0)]))
    for length in (0, 1, 2, 3, 7, 8, 15, 16, 17, 100, 240):
        v.row(0, rows.encode_row(v.schemas[0], [bytes(v.rng.randrange(256) for _ in range(length))],
                                 [False]))


def cover_collation(v: Vectors) -> None:
    """Strings weighted through collations loaded over col_we."""
    print("gen: loaded collations")
    rng = v.rng
    for number in (1, 6, 11, 15):
        for x in range(256):
            v.collate(256 * number + x, rng.randint(1, 0xFFFF))
    for x in range(0, 256, 3):
        v.collate(x, 0x8000 + (x * 7919) % 0x7FFF)
    alphabet = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 \x00\xff\x80"
    for number in (0, 1, 6, 11, 15, 3):
        types = [STR8, INT16, STR16, STR8]
        key_list = [key(0, False, True, False, number), key(2, True, False, False, number),
                    key(3, False, True, True, (number + 5) % 16)][:v.key_cols]
        v.schema(0, make_schema(types, key_list))
        for _ in range(10):
            v.row(0, v.random_row(0, null_rate=0.2, alphabet=alphabet))


def cover_configured_table(v: Vectors) -> None:
    """Every entry of the table as configured, through both ports, in string
    keys, which must give no parity error."""
    print("gen: configured table through both ports")
    chars = v.key_bytes // 2
    for number in range(16):
        bank = number % 2
        v.schema(bank, make_schema([STR8], [key(0, collation=number)]))
        for shift in (0, 1):
            order = bytes((x + shift) % 256 for x in range(256))
            for start in range(0, 256, chars):
                v.row(bank, rows.encode_row(v.schemas[bank], [order[start:start + chars]], [False]))
    assert not v.events
    v.check_events()


def parity_cases(v: Vectors, number: int, x: int) -> None:
    """Rows that read entry 256*number + x, or pass it without reading it.
    A row marked as reading it must be an error row while the entry is
    bad, and no other row may be."""
    bad = 256 * number + x in v.bad_entries

    def parity_row(bank: int, values: list, nulls: list | None = None, want: bool = False) -> None:
        data = rows.encode_row(v.schemas[bank], values, nulls or [False] * len(values))
        errors = v.errors
        v.row(bank, data)
        assert (v.errors > errors) == (want and bad), f"parity case {values}: error {v.errors > errors}"
    chars = v.key_bytes // 2
    other = (number + 3) % 16
    filler = bytes(c for c in b"abcdefghijklmnopqrstuvwxyz0123456789" if c != x)
    bx = bytes([x])
    word = x * 0x0101010101010101

    def text(length: int, at: int | None = None) -> bytes:
        body = bytearray(filler[i % len(filler)] for i in range(length))
        if at is not None:
            body[at] = x
        return bytes(body)

    # the character at each place of a string that fills its operations
    v.schema(0, make_schema([STR8], [key(0, collation=number)]))
    for place in range(min(8, chars)):
        parity_row(0, [text(8, place)], want=True)
    parity_row(0, [text(7, 6)], want=True)
    parity_row(0, [text(chars, chars - 1)], want=True)
    parity_row(0, [text(chars + 1, chars)], want=False)
    parity_row(0, [text(chars + 5, chars + 2)], want=False)
    parity_row(0, [bx * 2], want=True)
    parity_row(0, [bx * 5], want=True)
    parity_row(0, [text(5)], want=False)

    # descending, nullable and 16-bit length strings, in another collation
    v.schema(1, make_schema([STR16, STR8], [key(0, True, True, False, number),
                                            key(1, False, True, True, other)][:v.key_cols]))
    parity_row(1, [bx + text(2), text(3)], want=True)
    parity_row(1, [text(3), bx + text(2)], want=False)
    parity_row(1, [b"", bx], want=False)
    parity_row(1, [text(2), bx], [True, False], want=False)

    # past the end of an odd string, of an empty one and of a null one
    v.schema(0, make_schema([STR8, INT8, STR8], [key(0, False, True, False, number), key(2)]))
    for length in (1, 3):
        parity_row(0, [text(length), x - 256 if x > 127 else x, text(2)], want=False)
    parity_row(0, [b"", x - 256 if x > 127 else x, text(2)], want=False)
    parity_row(0, [b"", x - 256 if x > 127 else x, text(2)], [True, False, False], want=False)
    parity_row(0, [text(3, 2), 0, text(2)], want=True)

    # a string that is not a key column
    v.schema(1, make_schema([STR8, STR8], [key(1, collation=number)]))
    parity_row(1, [bx * 6, text(4)], want=False)
    parity_row(1, [text(6), text(4, 3)], want=True)

    # integers and 16-byte values made of the entry's byte, in its collation
    signed = word - (1 << 64) if word >> 63 else word
    types = [INT32, INT16, UUID, INT64, DEC128, DATE, INT8, FLOAT64]
    v.schema(0, make_schema(types, [key(c, c % 2 == 1, c % 3 == 0, False, number)
                                    for c in range(v.key_cols)]))
    values = [signed >> 32, signed >> 48, bx * 16, signed, (word << 64 | word) - (1 << 128)
              if word >> 63 else word << 64 | word, signed >> 32, signed >> 56, bx * 8]
    for _ in range(4):
        parity_row(0, values, want=False)

    # the entry read in the first, a middle and the last operation of a row
    v.schema(1, make_schema([STR8, INT32, STR8, INT8], [key(0, collation=number), key(1),
                                                        key(2, collation=number), key(3)]))
    parity_row(1, [bx + text(1), 7, text(2), 1], want=True)
    parity_row(1, [text(1) + bx, 7, text(2), 1], want=True)
    if v.variant == "A":
        parity_row(1, [text(2), 7, text(4, 2), 1], want=True)
        parity_row(1, [text(2), 7, text(4, 1), 1], want=True)
    v.schema(0, make_schema([INT16, STR8], [key(0), key(1, collation=number)]))
    last = (v.key_bytes - 2) // 2
    parity_row(0, [3, text(last, last - 1)], want=True)
    parity_row(0, [3, text(last - 1, last - 2)], want=True)
    parity_row(0, [3, text(last + 1, last)], want=True)
    parity_row(0, [3, text(last + 3, last + 2)], want=False)


def cover_parity(v: Vectors) -> None:
    """Entries written with one bit inverted: the rows whose string
    operations read them are error rows, and no others."""
    print("gen: collation parity")
    v.check_events()
    targets = [(5, ord("q"), 3), (10, 0x00, 16), (15, 0xFF, 17), (0, ord("a"), 8),
               (3, 0x80, 15), (12, ord("z"), 0)]
    for stall in (0, 50, 90):
        v.timing(0, stall, 0)
        for number, x, bit in targets:
            entry = 256 * number + x
            weight = v.collation[entry]
            v.flip(entry, bit)
            parity_cases(v, number, x)
            v.check_events()
            v.collate(entry, weight)
            if stall == 0:
                parity_cases(v, number, x)
                v.check_events()
        targets = targets[3:] + targets[:3]

    # two bad entries read in one operation give one event, the first's
    v.timing(0, 0, 0)
    first, second = 256 * 7 + ord("m"), 256 * 7 + ord("n")
    weights = v.collation[first], v.collation[second]
    v.flip(first, 1)
    v.flip(second, 9)
    v.schema(0, make_schema([STR8], [key(0, collation=7)]))
    for text in (b"mn", b"nm", b"amnb", b"anmb", b"mnmn", b"n"):
        v.row(0, rows.encode_row(v.schemas[0], [text], [False]))
    v.check_events()
    v.collate(first, weights[0])
    v.collate(second, weights[1])

    # entry 0, which idle cycles and zero values read
    v.flip(0, 5)
    v.schema(1, make_schema([INT32, STR8], [key(0), key(1)]))
    for value in (0, 0, 1, 0):
        v.row(1, rows.encode_row(v.schemas[1], [value, b"abc"], [False, False]))
    v.row(1, rows.encode_row(v.schemas[1], [0, b"a\x00"], [False, False]))
    v.check_events()
    v.collate(0, 1)
    v.row(1, rows.encode_row(v.schemas[1], [0, b"a\x00"], [False, False]))
    v.check_events()


def header_only(length: int, columns: int, nulls: int = 0) -> bytes:
    return rows.header(length, columns, 0, nulls)


def cover_errors(v: Vectors) -> None:
    """Every error cause that the lane checks, and rows flagged by the dispatcher."""
    print("gen: error rows")
    rng = v.rng
    types = [INT32, STR8, INT64, STR16, DATE]
    good = make_schema(types, [key(1), key(4, True)])
    v.schema(0, good)
    v.schema(1, make_schema([INT8, INT16], [key(1)]))

    for _ in range(4):
        # flagged by the dispatcher and written as a header unit only
        v.row(0, v.random_row(0), info_error=True, units=1)
        v.row(0, header_only(rng.randint(257, 4000), 5), info_error=True)
        v.row(0, header_only(rng.randint(1, 7), 5), info_error=True)
        v.row(0, v.random_row(0))

        # length checks on a header that the dispatcher passed
        v.row(0, header_only(rng.randint(257, 0xFFFF), 5))
        v.row(0, header_only(rng.randint(0, 7), 5))

        # column count above 16 or not the schema's
        data = bytearray(v.random_row(0))
        data[2] = rng.choice([17, 31, 200, 255])
        v.row(0, bytes(data))
        data[2] = rng.choice([0, 1, 4, 6, 16])
        v.row(0, bytes(data))

        # a column past the end: a length prefix, string data, a fixed column
        data = bytearray(v.random_row(0, null_rate=0))
        length = int.from_bytes(data[0:2], "little")
        for cut in sorted({9, 12, 13, 21, 22, length - 5, length - 1}):
            if 8 <= cut < length:
                trimmed = bytearray(data)
                trimmed[0:2] = cut.to_bytes(2, "little")
                v.row(0, bytes(trimmed))
        data = bytearray(v.random_row(0, null_rate=0))
        data[12] = 250
        v.row(0, bytes(data))
        data = bytearray(v.random_row(0, null_rate=0))
        offset = 8 + 4 + 1 + data[12] + 8
        data[offset + 1] = rng.randint(1, 255)
        v.row(0, bytes(data))
        data = bytearray(rows.encode_row(v.schemas[1], [1, 2], [False, False]))
        data[0:2] = (10).to_bytes(2, "little")
        v.row(1, bytes(data))

    # reserved type codes inside the row, and beyond its column count
    for reserved in range(12, 16):
        raw = [INT32, reserved, STR8]
        schema = make_schema([INT32, INT32, STR8], [key(0)])
        v.schema(1, schema, raw_types=raw)
        v.schemas[1] = make_schema(raw, [key(0)])
        body = (5).to_bytes(4, "little", signed=True) + bytes(4) + b"\x02ab"
        v.row(1, rows.header(8 + len(body), 3) + body)
        schema = make_schema([INT32, STR8], [key(0)])
        v.schema(1, schema, raw_types=[INT32, STR8, reserved, reserved])
        v.row(1, v.random_row(1))

    # key column not below the column count
    v.schema(0, make_schema([INT32, STR8, INT8], [key(0), key(3)][:v.key_cols]))
    for _ in range(3):
        v.row(0, v.random_row(0))
    v.schema(0, make_schema([INT32, STR8, INT8], [key(15)]))
    v.row(0, v.random_row(0))
    v.schema(0, good)
    v.row(0, v.random_row(0))


def cover_timing(v: Vectors, count: int) -> None:
    """Gaps between unit writes, late row_done and key_ready stalls."""
    print("gen: gaps and stalls")
    rng = v.rng
    types = [STR8, DEC128, FLOAT32, STR16, INT16, DATE]
    v.schema(0, make_schema(types, v.random_keys(len(types), v.key_cols)))
    v.schema(1, make_schema(types[::-1], v.random_keys(len(types), v.key_cols)))
    for gap, stall, late in ((30, 0, 0), (0, 50, 0), (20, 30, 50), (0, 90, 100)):
        v.timing(gap, stall, late)
        for _ in range(count):
            bank = rng.randrange(2)
            if rng.random() < 0.1:
                v.row(bank, v.random_row(bank), info_error=True, units=1)
            else:
                v.row(bank, v.random_row(bank, null_rate=0.3))
    v.timing(0, 0, 0)


def cover_reset(v: Vectors) -> None:
    """A reset in mid-traffic, then a row in the first cycle it is accepted."""
    print("gen: reset in mid-traffic")
    types = [INT64, STR8, INT32]
    v.schema(0, make_schema(types, [key(1, True, True), key(0)]))
    for _ in range(3):
        for _ in range(5):
            v.row(0, v.random_row(0))
        v.reset()
        v.schema(0, make_schema(types, [key(1, True, True), key(0)]))
        v.row(0, v.random_row(0))


def design_rows(v: Vectors, count: int) -> None:
    """The design rows of both variants, written back to back."""
    print("gen: design rows")
    rng = v.rng
    if v.variant == "A":
        types = [INT32, STR8, INT64, DATE, STR8, FLOAT64, DEC64, INT16]
        orders = {
            "design_a_fixed_first": [0, 2, 3, 5, 6, 7, 1, 4],
            "design_a_strings_first": [1, 4, 0, 2, 3, 5, 6, 7],
            "design_a_row_order": list(range(8)),
        }
        alphabet = b"abcdefghijklmnopqrstuvwxyz"
        for name, order in orders.items():
            key_list = [key(c, c in (2, 5), c in (0, 1, 3, 6), c == 3) for c in order]
            v.schema(0, make_schema(types, key_list))
            v.group(name, budget_length=64)
            for _ in range(count):
                values = [v.value(t) if t not in (STR8,) else
                          bytes(rng.choice(alphabet) for _ in range(rng.randint(5, 8)))
                          for t in types]
                nulls = [rng.random() < 0.1 for _ in types]
                data = rows.encode_row(v.schemas[0], values, nulls)
                assert len(data) <= 64
                v.row(0, data)
            v.end_group()
    else:
        types = [INT32] * 4
        v.schema(0, make_schema(types, [key(c) for c in range(4)]))
        v.group("design_b", budget_length=24)
        for _ in range(count):
            data = rows.encode_row(v.schemas[0], [v.value(INT32) for _ in types], [False] * 4)
            assert len(data) == 24
            v.row(0, data)
        v.end_group()
    design_uuid_rows(v, count)


def design_uuid_rows(v: Vectors, count: int) -> None:
    """Design rows with a UUID key column, behind a string in A."""
    rng = v.rng
    if v.variant == "A":
        types = [STR8, UUID, INT32, DATE, STR8, INT64, INT16]
        orders = {
            "design_a_uuid_first": [key(1, False, True), key(0), key(2), key(3, True)],
            "design_a_uuid_last": [key(c) for c in (0, 2, 3, 5, 6)] + [key(1, True, True, True)],
        }
        for name, key_list in orders.items():
            v.schema(0, make_schema(types, key_list))
            v.group(name, budget_length=64)
            for _ in range(count):
                first = rng.randint(0, 20)
                values = [bytes(rng.choice(b"abcdefgh") for _ in range(first)), v.value(UUID),
                          v.value(INT32), v.value(DATE),
                          bytes(rng.choice(b"abcdefgh") for _ in range(20 - first)),
                          v.value(INT64), v.value(INT16)]
                data = rows.encode_row(v.schemas[0], values, [rng.random() < 0.1 for _ in types])
                assert len(data) == 64
                v.row(0, data)
            v.end_group()
    else:
        orders = {
            "design_b_uuid": [key(0)],
            "design_b_uuid_nullable": [key(0, True, True, True)],
        }
        for name, key_list in orders.items():
            v.schema(0, make_schema([UUID], key_list))
            v.group(name, budget_length=24)
            for _ in range(count):
                data = rows.encode_row(v.schemas[0], [v.value(UUID)], [rng.random() < 0.1])
                assert len(data) == 24
                v.row(0, data)
            v.end_group()


def worst_rows(v: Vectors, count: int) -> None:
    """The review's worst cases: many short strings ahead of the key, long
    strings, and a key built from many narrow fields."""
    print("gen: worst-case rows")
    rng = v.rng

    # sixteen columns, fourteen short strings ahead of two key columns
    types = [STR8] * 14 + [INT32, INT64]
    v.schema(0, make_schema(types, [key(14, False, True), key(15, True)]))
    v.group("worst_short_strings_ahead")
    for _ in range(count):
        v.row(0, v.random_row(0, null_rate=0.0, short=True))
    v.end_group()

    # sixteen short strings, all walked, the first key columns among them
    types = [STR8, STR16] * 8
    v.schema(0, make_schema(types, [key(c, c % 2 == 0, True) for c in range(v.key_cols)]))
    v.group("worst_sixteen_strings")
    for _ in range(count):
        v.row(0, v.random_row(0, null_rate=0.0, short=True))
    v.end_group()

    # long strings: the key is filled from one string
    types = [STR16, STR8, INT32]
    v.schema(0, make_schema(types, [key(0, True, True), key(1)]))
    v.group("worst_long_strings")
    for _ in range(count):
        values = [bytes(rng.randrange(256) for _ in range(rng.randint(60, 120))),
                  bytes(rng.randrange(256) for _ in range(rng.randint(60, 120))), 7]
        v.row(0, rows.encode_row(v.schemas[0], values, [False] * 3))
    v.end_group()

    # narrow fields first, then a string that fills the rest of the key
    types = [INT8] * (v.key_cols - 1) + [STR8]
    v.schema(0, make_schema(types, [key(c) for c in range(v.key_cols)]))
    v.group("worst_narrow_then_string")
    for _ in range(count):
        values = [rng.randint(-128, 127) for _ in range(v.key_cols - 1)]
        values.append(bytes(rng.randrange(1, 256) for _ in range(40)))
        v.row(0, rows.encode_row(v.schemas[0], values, [False] * v.key_cols))
    v.end_group()

    # rows of 256 bytes
    types = [STR8, DEC128, STR16, INT64]
    v.schema(0, make_schema(types, [key(3), key(1, True, True), key(0)][:v.key_cols]))
    v.group("worst_full_rows")
    for _ in range(count):
        first = rng.randint(0, 200)
        values = [bytes(rng.randrange(256) for _ in range(first)), rng.randint(-10**30, 10**30),
                  bytes(rng.randrange(256) for _ in range(256 - 8 - 1 - 16 - 2 - 8 - first)), -5]
        data = rows.encode_row(v.schemas[0], values, [False] * 4)
        assert len(data) == 256
        v.row(0, data)
    v.end_group()


def fill(rng, total: int, slots: int) -> list[int]:
    """Split total bytes at random among slots."""
    cuts = sorted(rng.randint(0, total) for _ in range(slots - 1))
    return [high - low for low, high in zip([0] + cuts, cuts + [total])]


def text(rng, length: int) -> bytes:
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length))


def line_rate_rows(v: Vectors, count: int) -> None:
    """Rows at the design lengths that the stages take fast enough but two
    buffers do not, and B's rows at and past the edge of its envelope."""
    print("gen: line-rate rows")
    rng = v.rng
    if v.variant == "A":
        # sixteen short strings, eight of them NOT NULL keys of at most one
        # character, so that seven keys stay below 32 bytes
        types = [STR8, STR16] * 8
        key_columns = rng.sample(range(16), 8)
        v.schema(0, make_schema(types, [key(c, rng.random() < 0.5) for c in key_columns]))
        v.group("sixteen_strings_a", budget_length=64)
        for _ in range(count):
            lengths = [0] * 16
            for c in key_columns:
                lengths[c] = rng.randint(0, 1)
            others = [c for c in range(16) if c not in key_columns]
            for c, length in zip(others, fill(rng, 32 - sum(lengths), len(others))):
                lengths[c] = length
            data = rows.encode_row(v.schemas[0], [text(rng, n) for n in lengths], [False] * 16)
            assert len(data) == 64
            v.row(0, data)
        v.end_group((8, 16, 8))

        # seven null keys of a byte each, then a 14-character key string whose
        # seventh operation fills the key
        types = [STR8] * 16
        key_columns = rng.sample(range(16), 8)
        key_list = [key(c, rng.random() < 0.5, True, rng.random() < 0.5) for c in key_columns[:7]]
        key_list.append(key(key_columns[7], rng.random() < 0.5))
        v.schema(0, make_schema(types, key_list))
        v.group("worst_64_a", budget_length=64)
        for _ in range(count):
            lengths = [0] * 16
            lengths[key_columns[7]] = 14
            others = [c for c in range(16) if c not in key_columns]
            for c, length in zip(others, fill(rng, 26, len(others))):
                lengths[c] = length
            nulls = [c in key_columns[:7] for c in range(16)]
            data = rows.encode_row(v.schemas[0], [text(rng, n) for n in lengths], nulls)
            assert len(data) == 64
            v.row(0, data)
        v.end_group((8, 16, 14))

        # eight NOT NULL INT32 keys in 40 bytes
        order = rng.sample(range(8), 8)
        v.schema(0, make_schema([INT32] * 8, [key(c, rng.random() < 0.5) for c in order]))
        v.group("int32_40_a", budget_length=40)
        for _ in range(count):
            data = rows.encode_row(v.schemas[0], [v.value(INT32) for _ in range(8)],
                                   [rng.random() < 0.2 for _ in range(8)])
            assert len(data) == 40
            v.row(0, data)
        v.end_group((5, 4, 8))

        # nine or ten strings in 40 bytes, two of them keys of up to two
        # characters, so that the walker's two slots set the rate, inside the
        # envelope at s 9 and outside it at s 10
        for columns, name, budget_length in ((9, "slots_40_a", 40), (10, "slots_outside_40_a", 0)):
            types = [rng.choice([STR8, STR8, STR16]) for _ in range(columns)]
            key_columns = rng.sample(range(columns), 2)
            v.schema(0, make_schema(types, [key(c, rng.random() < 0.5, rng.random() < 0.5)
                                            for c in key_columns]))
            v.group(name, budget_length=budget_length)
            room = 32 - sum(PREFIX_WIDTH[t] for t in types)
            for _ in range(count):
                lengths = [0] * columns
                for c in key_columns:
                    lengths[c] = rng.randint(0, 2)
                others = [c for c in range(columns) if c not in key_columns]
                for c, length in zip(others, fill(rng, room - sum(lengths), len(others))):
                    lengths[c] = length
                nulls = [c in key_columns and rng.random() < 0.2 for c in range(columns)]
                data = rows.encode_row(v.schemas[0], [text(rng, n) for n in lengths], nulls)
                assert len(data) == 40
                v.row(0, data)
            v.end_group((5, columns, 2))
    else:
        # an INT8 key, then seven strings of which three are keys, in 24 bytes
        types = [INT8] + [STR8] * 7
        key_list = [key(0, True), key(2), key(4, True), key(7)]
        v.schema(0, make_schema(types, key_list))

        # key strings of up to two characters, one operation each: s + o = 12
        v.group("edge_24_b", budget_length=24)
        for _ in range(count):
            lengths = [rng.randint(0, 2) for _ in range(3)]
            rest = fill(rng, 8 - sum(lengths), 4)
            values = [rng.randint(-128, 127), text(rng, rest[0]), text(rng, lengths[0]),
                      text(rng, rest[1]), text(rng, lengths[1]), text(rng, rest[2]),
                      text(rng, rest[3]), text(rng, lengths[2])]
            data = rows.encode_row(v.schemas[0], values, [rng.random() < 0.2 for _ in types])
            assert len(data) == 24
            v.row(0, data)
        v.end_group((3, 8, 4))

        # key strings of five, none and three characters, or three, none and
        # five: s + o = 14, outside the envelope
        v.group("review_24_b")
        for _ in range(count):
            lengths = rng.choice([(5, 0, 3), (3, 0, 5)])
            values = [rng.randint(-128, 127), b"", text(rng, lengths[0]), b"",
                      text(rng, lengths[1]), b"", b"", text(rng, lengths[2])]
            data = rows.encode_row(v.schemas[0], values, [rng.random() < 0.2 for _ in types])
            assert len(data) == 24
            v.row(0, data)
        v.end_group((3, 8, 6))


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["A", "B"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=64, help="rows in each measured group")
    parser.add_argument("--unit-writes", action="store_true",
                        help="write each row in the cycle its buffer frees, not as the dispatcher does")
    args = parser.parse_args()

    v = Vectors(args.variant, args.seed, refill=not args.unit_writes)
    v.timing(0, 0, 0)
    cover_configured_table(v)
    design_rows(v, args.count)
    worst_rows(v, args.count)
    line_rate_rows(v, args.count)
    cover_types(v)
    cover_uuid(v)
    cover_truncation(v)
    cover_errors(v)
    cover_collation(v)
    cover_random(v, 60)
    cover_timing(v, 40)
    cover_reset(v)
    cover_parity(v)
    v.write(args.out)
    print(f"gen: variant {args.variant}, {v.rows} rows, {v.errors} error rows, written to {args.out}")


if __name__ == "__main__":
    main()
