# Key assembly

import math
import random

import pytest

from model import keys, tree

import reference as ref
from reference import INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE, STR8, STR16

KEY_BYTES = {"A": 32, "B": 16}


def model_key(column_types, key_list, row, weights, key_bytes):
    return keys.build_key(ref.schema(column_types, key_list), row, weights, key_bytes)


def row_of(column_types, values, null_bitmap=0, trailing=b""):
    raws = [ref.encode_value(t, v) for t, v in zip(column_types, values)]
    return ref.encode_row(raws, null_bitmap, trailing)


def sorted_nodes(splitters):
    return tree.load(sorted(splitters))


# Truncation and padding

@pytest.mark.parametrize("variant", ["A", "B"])
def test_long_key_is_truncated(variant, identity):
    key_bytes = KEY_BYTES[variant]
    column_types = [INT32, STR16, INT16]
    key_list = [ref.key_desc(1), ref.key_desc(0, nullable=True), ref.key_desc(2)]
    values = [7, b"x" * 40, -3]
    key, cause = model_key(column_types, key_list, row_of(column_types, values), identity,
                           key_bytes)
    assert cause is None

    # Build the whole key by hand and cut it
    full = b""
    for desc in key_list:
        type_code = column_types[desc["column"]]
        raw = ref.encode_value(type_code, values[desc["column"]])
        full += ref.field(desc, type_code, raw, False, identity)
    assert len(full) > key_bytes
    assert key == full[:key_bytes]


@pytest.mark.parametrize("variant", ["A", "B"])
def test_short_key_is_zero_padded(variant, identity):
    key_bytes = KEY_BYTES[variant]
    cases = [
        ([INT8], [ref.key_desc(0)], [-1], "7f"),
        ([INT16], [ref.key_desc(0, nullable=True)], [5], "018005"),
        ([STR8], [ref.key_desc(0)], [b""], "0000"),
        ([INT8, INT8], [ref.key_desc(1), ref.key_desc(0, descending=True)], [1, 2], "827e"),
    ]
    for column_types, key_list, values, form in cases:
        key, cause = model_key(column_types, key_list, row_of(column_types, values), identity,
                               key_bytes)
        assert cause is None
        assert key == bytes.fromhex(form) + bytes(key_bytes - len(form) // 2)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_keys_compare_on_prefix(variant, identity):
    key_bytes = KEY_BYTES[variant]
    shared = key_bytes // 2
    column_types = [STR8, INT32]
    key_list = [ref.key_desc(0), ref.key_desc(1)]

    # Strings that differ past the key are equal, and land in one range
    base = b"m" * shared
    rows = [row_of(column_types, [base + tail, value])
            for tail, value in [(b"a", 1), (b"b", -9), (b"bzzz", 5), (b"a" * 40, 0)]]
    found = [model_key(column_types, key_list, row, identity, key_bytes)[0] for row in rows]
    assert len(set(found)) == 1

    splitters = [bytes([i // 2]) + bytes(key_bytes - 1) for i in range(511)]
    splitters[300] = found[0]
    nodes = sorted_nodes(splitters)
    ranges = {tree.search(key, nodes) for key in found}
    assert len(ranges) == 1

    # A difference inside the key still counts
    inside = model_key(column_types, key_list, row_of(column_types, [b"m" * (shared - 1) + b"n", 0]),
                       identity, key_bytes)[0]
    assert inside > found[0]


@pytest.mark.parametrize("variant", ["A", "B"])
def test_truncated_keys_keep_weak_order(variant, mixed_collations):
    key_bytes = KEY_BYTES[variant]
    draw = random.Random(17)
    column_types = [STR16, INT8]
    key_list = [ref.key_desc(0, collation=7), ref.key_desc(1)]
    samples = [(bytes(draw.choice(b"ab\x00\xff") for _ in range(draw.randint(0, 20))),
                draw.randint(-128, 127)) for _ in range(80)]
    found = [model_key(column_types, key_list, row_of(column_types, list(sample)),
                       mixed_collations, key_bytes)[0] for sample in samples]
    order = [(tuple(mixed_collations[256 * 7 + x] for x in text), value) for text, value in samples]
    for i in range(len(samples)):
        for j in range(len(samples)):
            if order[i] < order[j]:
                assert found[i] <= found[j], (samples[i], samples[j])


# Order of composite keys

COMPOSITE_SCHEMAS = {
    "A": ([INT32, STR8, FLOAT64, INT16, DATE, INT8],
          [ref.key_desc(0, nullable=True),
           ref.key_desc(1, descending=True, nullable=True, nulls_last=True, collation=3),
           ref.key_desc(2),
           ref.key_desc(3, descending=True, nullable=True),
           ref.key_desc(5)]),
    "B": ([STR8, INT8, INT16, FLOAT32],
          [ref.key_desc(0, collation=7), ref.key_desc(2, descending=True, nullable=True,
                                                      nulls_last=True)]),
}


def draw_value(draw, type_code):
    if type_code in ref.PREFIX:
        return bytes(draw.choice(b"aAbB") for _ in range(draw.randint(0, 3)))
    if type_code in (FLOAT32, FLOAT64):
        return draw.choice([0.0, -0.0, 1.5, -1.5, math.inf, -math.inf, math.nan, 2.0**-1070,
                            float(draw.randint(-3, 3))])
    return draw.randint(-2, 2)


def column_order_key(type_code, value, weights, collation):
    if type_code in ref.PREFIX:
        return tuple(weights[256 * collation + x] for x in value)
    if type_code in (FLOAT32, FLOAT64):
        return (1, 0.0) if math.isnan(value) else (0, value)
    return value


@pytest.mark.parametrize("variant", ["A", "B"])
def test_composite_key_order(variant, mixed_collations):
    key_bytes = KEY_BYTES[variant]
    column_types, key_list = COMPOSITE_SCHEMAS[variant]
    draw = random.Random(23)
    samples = []
    for _ in range(120):
        values = [draw_value(draw, t) for t in column_types]
        null_bitmap = draw.getrandbits(len(column_types))
        samples.append((values, null_bitmap))

    found = []
    for values, null_bitmap in samples:
        key, cause = model_key(column_types, key_list, row_of(column_types, values, null_bitmap),
                               mixed_collations, key_bytes)
        assert cause is None
        found.append(key)

    def expected(i, j):
        for desc in key_list:
            column = desc["column"]
            type_code = column_types[column]
            sides = []
            for values, null_bitmap in (samples[i], samples[j]):
                if desc["nullable"] and null_bitmap >> column & 1:
                    sides.append(None)
                else:
                    sides.append(column_order_key(type_code, values[column], mixed_collations,
                                                  desc["collation"]))
            a, b = sides
            if a is None and b is None:
                continue
            if a is None:
                return 1 if desc["nulls_last"] else -1
            if b is None:
                return -1 if desc["nulls_last"] else 1
            result = ref.compare(a, b)
            if result:
                return -result if desc["descending"] else result
        return 0

    mismatches = ref.order_mismatches(found, expected, [s[0] for s in samples])
    assert not mismatches, mismatches[:5]


def test_key_matches_reference(mixed_collations):
    draw = random.Random(29)
    for variant, (column_types, key_list) in COMPOSITE_SCHEMAS.items():
        for _ in range(50):
            values = [draw_value(draw, t) for t in column_types]
            row = row_of(column_types, values, draw.getrandbits(len(column_types)),
                         trailing=bytes(draw.randint(0, 5)))
            assert (model_key(column_types, key_list, row, mixed_collations, KEY_BYTES[variant])
                    == ref.build_key(column_types, key_list, row, mixed_collations,
                                     KEY_BYTES[variant]))


# Composite NOT NULL integers

@pytest.mark.parametrize("variant,columns", [("A", 8), ("B", 4)])
def test_not_null_int32_fill_key(variant, columns, identity):
    key_bytes = KEY_BYTES[variant]
    column_types = [INT32] * columns
    key_list = [ref.key_desc(c) for c in range(columns)]
    prefix = list(range(1, columns))

    def key_of(last, null_bitmap=0):
        key, cause = model_key(column_types, key_list,
                               row_of(column_types, prefix + [last], null_bitmap), identity,
                               key_bytes)
        assert cause is None
        return key

    # Check every column is present
    assert key_of(4) == b"".join((v + 2**31).to_bytes(4, "big") for v in prefix + [4])
    assert key_of(4) < key_of(5) < key_of(6)
    assert key_of(-1) < key_of(0)

    # Check null bits do not change a NOT NULL key
    assert key_of(4, (1 << columns) - 1) == key_of(4)

    # Check ranges around splitters that differ only in the last column
    lasts = [5 + 2 * i for i in range(511)]
    nodes = sorted_nodes([key_of(last) for last in lasts])
    assert tree.search(key_of(4), nodes) == 0
    assert tree.search(key_of(5), nodes) == 1
    assert tree.search(key_of(6), nodes) == 1
    for i in (0, 1, 100, 255, 256, 509, 510):
        assert tree.search(key_of(lasts[i] - 1), nodes) == i
        assert tree.search(key_of(lasts[i]), nodes) == i + 1
    assert tree.search(key_of(2**31 - 1), nodes) == 511


# Error rows

GOOD_TYPES = [INT32, STR8, INT16]
GOOD_KEYS = [ref.key_desc(0), ref.key_desc(1, nullable=True)]


def good_row(text=b"abc"):
    return row_of(GOOD_TYPES, [1, text, 2])


def test_good_row_has_key(identity):
    key, cause = model_key(GOOD_TYPES, GOOD_KEYS, good_row(), identity, 32)
    assert cause is None
    assert key == ref.build_key(GOOD_TYPES, GOOD_KEYS, good_row(), identity, 32)[0]


def error_cases():
    cases = []

    # Length
    row = row_of([STR16], [b"q" * 247])
    assert len(row) == 257
    cases.append(("oversize_257", [STR16], [ref.key_desc(0)], row, "oversize"))
    cases.append(("oversize_ffff", GOOD_TYPES, GOOD_KEYS,
                  ref.header(0xFFFF, 3) + good_row()[8:], "oversize"))
    for length in (1, 5, 7):
        cases.append((f"short_{length}", GOOD_TYPES, GOOD_KEYS, ref.header(length, 3), "short"))

    # Column count
    for count in (2, 4, 17, 255):
        row = ref.encode_row([ref.encode_value(t, v) for t, v in zip(GOOD_TYPES, [1, b"a", 2])],
                             column_count=count)
        cases.append((f"count_{count}", GOOD_TYPES, GOOD_KEYS, row, "column_count"))
    many = [INT8] * 17
    cases.append(("count_17_schema_17", many, [ref.key_desc(0)], row_of(many, [0] * 17),
                  "column_count"))

    # Columns past the length
    row = good_row()
    cases.append(("cut_last_column", GOOD_TYPES, GOOD_KEYS,
                  ref.header(len(row) - 1, 3) + row[8:], "past_end"))
    cases.append(("cut_string", GOOD_TYPES, GOOD_KEYS,
                  ref.header(8 + 4 + 2, 3) + row[8:], "past_end"))
    long_prefix = ref.encode_row([ref.encode_value(INT32, 1), b"\x09abc", ref.encode_value(INT16, 2)])
    cases.append(("string_prefix_past_row", GOOD_TYPES, GOOD_KEYS, long_prefix, "past_end"))
    prefix_cut = ref.encode_row([ref.encode_value(INT32, 1), b"\x03"], length=12)
    cases.append(("prefix_cut", [INT32, STR16], [ref.key_desc(0)], prefix_cut + b"\x00" * 4,
                  "past_end"))
    cases.append(("key_column_past_end", [INT32, INT64], [ref.key_desc(0)],
                  ref.header(16, 2) + bytes(8), "past_end"))

    # Schema
    reserved = [INT32, 12, INT16]
    cases.append(("reserved_non_key", reserved, [ref.key_desc(0)],
                  ref.encode_row([bytes(4), bytes(4), bytes(2)]), "reserved_type"))
    for code in (12, 15):
        cases.append((f"reserved_{code}", [code], [ref.key_desc(0)],
                      ref.encode_row([bytes(4)]), "reserved_type"))
    cases.append(("key_column_3", GOOD_TYPES, [ref.key_desc(0), ref.key_desc(3)], good_row(),
                  "key_column"))
    cases.append(("key_column_15", GOOD_TYPES, [ref.key_desc(15)], good_row(), "key_column"))
    return cases


ERROR_CASES = error_cases()


@pytest.mark.parametrize("name,column_types,key_list,row,cause", ERROR_CASES,
                         ids=[case[0] for case in ERROR_CASES])
def test_error_row(name, column_types, key_list, row, cause, identity):
    assert ref.build_key(column_types, key_list, row, identity, 32) == (None, cause)
    for key_bytes in (32, 16):
        assert model_key(column_types, key_list, row, identity, key_bytes) == (None, cause)


def test_limits_that_are_not_errors(identity):
    # Row of exactly 256 bytes
    row = row_of([STR16], [b"q" * 246])
    assert len(row) == 256
    assert model_key([STR16], [ref.key_desc(0)], row, identity, 32)[1] is None

    # Sixteen columns
    many = [INT8] * 16
    key, cause = model_key(many, [ref.key_desc(15)], row_of(many, list(range(16))), identity, 16)
    assert cause is None and key[0] == 0x8F

    # Last column ending exactly at the length, and padding past it
    row = good_row()
    for candidate in (row, ref.pad_row(row), row + b"\xff" * 13):
        assert model_key(GOOD_TYPES, GOOD_KEYS, candidate, identity, 32) == (
            ref.build_key(GOOD_TYPES, GOOD_KEYS, row, identity, 32))

    # Bytes between the last column and the length are ignored
    trailing = row_of(GOOD_TYPES, [1, b"abc", 2], trailing=b"\xff" * 12)
    assert model_key(GOOD_TYPES, GOOD_KEYS, trailing, identity, 32) == (
        model_key(GOOD_TYPES, GOOD_KEYS, row, identity, 32))

    # Header only, for a schema of no columns
    assert model_key([], [], ref.header(8, 0), identity, 16) == (bytes(16), None)


def test_null_string_keeps_offsets(identity):
    column_types = [STR8, INT16]
    key_list = [ref.key_desc(0, nullable=True, nulls_last=True), ref.key_desc(1)]
    row = row_of(column_types, [b"hidden", 0x0102], null_bitmap=0b01)
    key, cause = model_key(column_types, key_list, row, identity, 16)
    assert cause is None
    assert key == bytes.fromhex("ff8102") + bytes(13)
