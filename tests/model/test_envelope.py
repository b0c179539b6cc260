# Lane rate envelope

import functools
import itertools
import pathlib
import random
import re
import subprocess
import sys
from fractions import Fraction

import pytest

from model import envelope, keys, rows

A = envelope.VARIANTS["A"]
B = envelope.VARIANTS["B"]
ROOT = pathlib.Path(__file__).resolve().parents[2]


def schema_of(types, key_list):
    return {"column_count": len(types), "column_types": list(types),
            "keys": [{"column": c, "nullable": n} for c, n in key_list]}


def row_of(schema, values, nulls, length=None):
    row = rows.encode_row(schema, values, nulls)
    if length is None:
        return row
    bitmap = int.from_bytes(row[4:6], "little")
    return (rows.header(length, len(values), 0, bitmap) + row[8:]).ljust(length, b"\x00")


def test_budget_from_the_framing():
    assert envelope.link_bytes_per_s() * 3 == Fraction(1_400_000_000)
    assert envelope.offered_rows_per_s(64) == 21_875_000
    assert round(float(envelope.offered_rows_per_s(24)) / 1e6, 2) == 58.33
    assert envelope.offered_rows_per_s(57) == envelope.offered_rows_per_s(64)
    assert round(float(envelope.budget(A, 64)), 2) == 16.46
    assert round(float(envelope.budget(A, 40)), 2) == 10.29
    assert round(float(envelope.budget(B, 24)), 2) == 12.34
    for length in range(8, 257, 8):
        assert envelope.budget(A, length) == Fraction(72 * length, 35 * 8)
        assert envelope.budget(B, length) == Fraction(144 * length, 35 * 8)


def test_package_constants():
    text = (ROOT / "rtl" / "rp_pkg.sv").read_text()
    branches = re.search(r"`ifdef RP_VARIANT_B(.*?)`else(.*?)`endif", text, re.S)
    assert branches, "no variant selection in rp_pkg.sv"
    for variant, body in ((B, branches.group(1)), (A, branches.group(2))):
        found = {name: int(value) for name, value in
                 re.findall(r"localparam int (\w+)\s*=\s*(\d+);", body)}
        assert found["KEY_BYTES"] == variant.key_bytes
        assert found["KEY_COLS"] == variant.key_columns
        assert found["LANES"] == variant.lanes
        assert found["ROW_BUFFERS"] == variant.row_buffers


def test_hand_worked_rows():
    # A, 64 bytes: sixteen short strings, eight of them string keys
    schema = schema_of([rows.STR8] * 16, [(c, False) for c in range(8)])
    row = row_of(schema, [b"a"] * 8 + [b"abcd"] * 8, [False] * 16, 64)
    assert envelope.row_shape(A, schema, row) == (8, 16, 8)
    assert envelope.key_asm_cycles(8, 16, 8, 3) == 16
    assert envelope.key_asm_cycles(8, 16, 8, 2) == Fraction(41, 2)

    # A, 64 bytes: INT8, fifteen strings, seven null markers, 14-character key
    schema = schema_of([rows.INT8] + [rows.STR8] * 15,
                       [(c, True) for c in range(1, 8)] + [(8, False)])
    row = row_of(schema, [0] + [b""] * 7 + [b"abcdefghijklmn"] + [b""] * 7,
                 [False] + [True] * 7 + [False] * 8, 64)
    assert envelope.row_shape(A, schema, row) == (8, 16, 14)
    assert envelope.lane_cycles(A, 8, 16, 14) == 16
    assert envelope.lane_cycles(A, 8, 16, 14) < envelope.budget(A, 64)

    # A, 40 bytes: eight NOT NULL INT32 keys
    schema = schema_of([rows.INT32] * 8, [(c, False) for c in range(8)])
    row = row_of(schema, list(range(8)), [False] * 8)
    assert envelope.row_shape(A, schema, row) == (5, 4, 8)
    assert envelope.lane_cycles(A, 5, 4, 8) == 10
    assert envelope.lane_cycles(A, 5, 4, 8, buffers=2) == 13

    # B, 24 bytes: INT8 key, seven strings, three string keys
    schema = schema_of([rows.INT8] + [rows.STR8] * 7, [(c, False) for c in range(4)])
    row = row_of(schema, [0, b"abc", b"", b"abc", b"", b"", b"", b""], [False] * 8, 24)
    assert envelope.row_shape(B, schema, row) == (3, 8, 6)
    assert envelope.lane_cycles(B, 3, 8, 6) == 13
    rows_per_s, bytes_per_s = envelope.lane_rate(B, 24, Fraction(13))
    assert round(float(bytes_per_s) / 1e9, 2) == 1.33

    # B, 24 bytes: the design row
    schema = schema_of([rows.INT32] * 4, [(c, False) for c in range(4)])
    row = row_of(schema, [1, 2, 3, 4], [False] * 4)
    assert envelope.row_shape(B, schema, row) == (3, 2, 4)
    assert envelope.lane_cycles(B, 3, 2, 4) == 9


def test_unit_bound():
    assert envelope.unit_cycles(8, 16, 8, 2) == 19
    assert envelope.unit_cycles(7, 5, 14, 2) == 16
    assert envelope.unit_cycles(3, 2, 4, 2) == Fraction(15, 2)

    # A slot is free u + s + 3 cycles after the first write with unit writes
    assert envelope.unit_cycles(8, 9, 2, 3) == 10
    assert envelope.unit_cycles(5, 10, 2, 3) == 10


def test_walker_slots():
    # A, 40 bytes: ten strings, two 2-character string keys
    schema = schema_of([rows.STR8] * 10, [(0, False), (1, False)])
    row = row_of(schema, [b"ab", b"ab"] + [b""] * 8, [False] * 10, 40)
    assert envelope.row_shape(A, schema, row) == (5, 10, 2)
    assert envelope.slot_cycles(5, 10, 3) == Fraction(21, 2)
    assert envelope.key_asm_cycles(5, 10, 2, 3) == Fraction(21, 2)
    assert envelope.lane_cycles(A, 5, 10, 2) == Fraction(21, 2)
    assert envelope.limited_by(A, 5, 10, 2) == "slots"
    assert envelope.lane_cycles(A, 5, 10, 2) > envelope.budget(A, 40)

    # the same with nine strings keeps up
    schema = schema_of([rows.STR8] * 9, [(0, False), (1, False)])
    row = row_of(schema, [b"ab", b"ab"] + [b""] * 7, [False] * 9, 40)
    assert envelope.row_shape(A, schema, row) == (5, 9, 2)
    assert envelope.lane_cycles(A, 5, 9, 2) == 10
    assert envelope.limited_by(A, 5, 9, 2) == "slots"
    assert envelope.lane_cycles(A, 5, 9, 2) <= envelope.budget(A, 40)

    # B's walker reads its two buffers, so it has no slot term
    assert envelope.slot_cycles(5, 10, 2) == 0
    assert envelope.key_asm_cycles(5, 10, 2, 2) == 13
    assert "slots" not in envelope.limited_by(B, 3, 16, 4)

    # the eight INT32 rows at 40 bytes stay set by the sequencer
    assert envelope.slot_cycles(5, 4, 3) == Fraction(15, 2)
    assert envelope.limited_by(A, 5, 4, 8) == "sequencer"


@pytest.mark.parametrize("variant", [A, B], ids=["A", "B"])
def test_limits_follow_the_bound(variant):
    checked = 0
    for length in range(8, 257, 8):
        bounds = envelope.limits(variant, length)
        if bounds is None:
            continue
        u = envelope.units(length)
        for s in range(rows.MAX_COLUMNS + 1):
            for o in range(1, 15):
                keeps_up = envelope.lane_cycles(variant, u, s, o) <= envelope.budget(variant, length)
                inside = s <= bounds["s"] and o <= bounds["o"] and s + o <= bounds["s + o"]
                assert keeps_up == inside, (length, s, o)
                checked += 1
    assert checked > 0


def test_error_rows_take_one_operation():
    schema = schema_of([rows.INT32] * 4, [(c, False) for c in range(4)])
    row = row_of(schema, [1, 2, 3, 4], [False] * 4)
    assert envelope.row_shape(B, schema, row[:2] + bytes([3]) + row[3:]) == (3, 0, 1)
    assert envelope.row_shape(B, schema, rows.header(300, 4) + bytes(292)) == (1, 0, 1)


def test_steps_follow_the_walker():
    S, I = rows.STR8, rows.INT8
    assert envelope.steps([I] + [S] * 7) == 8
    assert envelope.steps([rows.INT32] * 8) == 4
    assert envelope.steps([S, I, I, I]) == 2
    assert envelope.steps([S] * 16) == 16
    assert envelope.steps([]) == 0


def test_fixed_columns_first_give_the_most_steps():
    # A fixed column that starts a step follows one taken as a second column
    for count in range(1, 11):
        for pattern in itertools.product((rows.STR8, rows.INT8), repeat=count):
            strings = pattern.count(rows.STR8)
            fixed = count - strings
            most = strings + (fixed + 1) // 2
            assert envelope.steps(list(pattern)) <= most
            assert envelope.steps([rows.INT8] * fixed + [rows.STR8] * strings) == most


@pytest.mark.parametrize("variant", [A, B], ids=["A", "B"])
def test_operations_place_the_model_fields(variant):
    identity = keys.identity_collation()
    for type_code in range(rows.UUID + 1):
        lengths = range(variant.chars + 4) if envelope.is_string(type_code) else [0]
        for chars, nullable, null in itertools.product(lengths, (False, True), (False, True)):
            value = rows.encode_value(type_code, bytes(range(1, chars + 1))
                                      if envelope.is_string(type_code) else None)
            field = keys.field({"nullable": nullable}, type_code, value, null, identity)
            advances = envelope.entry_advances(variant, type_code, nullable, null, chars)
            if chars <= variant.chars:
                assert sum(advances) == len(field), (type_code, chars, nullable, null)
            else:
                assert advances == envelope.entry_advances(variant, type_code, nullable, null,
                                                           variant.chars)


def test_types_of_one_width_give_one_count():
    for variant in (A, B):
        by_width = {}
        for type_code, width in rows.FIXED_WIDTH.items():
            for nullable, null in itertools.product((False, True), repeat=2):
                advances = envelope.entry_advances(variant, type_code, nullable, null)
                by_width.setdefault((width, nullable, null), set()).add(tuple(advances))
        assert all(len(found) == 1 for found in by_width.values())
        for chars in range(variant.chars + 1):
            assert (envelope.entry_advances(variant, rows.STR16, False, False, chars)
                    == envelope.entry_advances(variant, rows.STR8, False, False, chars))


def full_search(variant):
    """Every key over every fixed width, STR8 length up to KEY_BYTES/2 + 1
    and null bit, with one row column named by several key columns allowed.
    Gives (o, extra bytes, row columns, fixed columns)."""
    fixed_type = {1: rows.INT8, 2: rows.INT16, 4: rows.INT32, 8: rows.INT64, 16: rows.DEC128}
    menu = [(fixed_type[w], 0, null, w - 1) for w in fixed_type for null in (False, True)]
    menu += [(rows.STR8, n, null, n) for n in range(variant.chars + 2) for null in (False, True)]

    def summary(used):
        return (sum(menu[i][3] for i in used), len(used),
                sum(1 for i in used if not envelope.is_string(menu[i][0])))

    @functools.lru_cache(maxsize=None)
    def explore(taken, position, used):
        found = set()
        if taken:
            found.add((0,) + summary(used))
        if taken == variant.key_columns:
            return frozenset(found)
        for index, (type_code, chars, null, _) in enumerate(menu):
            now = used if index in used else tuple(sorted(used + (index,)))
            for nullable in (False, True):
                place, done, full = position, 0, False
                for advance in envelope.entry_advances(variant, type_code, nullable, null, chars):
                    place += advance
                    done += 1
                    if place >= variant.key_bytes:
                        full = True
                        break
                if full or taken + 1 == variant.key_columns:
                    found.add((done,) + summary(now))
                else:
                    found |= {(done + o,) + tuple(rest) for o, *rest in explore(taken + 1, place, now)}
        return frozenset(found)

    # A row with no key column is answered by one operation
    return explore(0, 0, ()) | {(1, 0, 0, 0)}


def full_frontier(outcomes, length):
    room = envelope.units(length) * 8 - rows.HEADER_BYTES
    points = set()
    for o, extra, columns, fixed in outcomes:
        if columns + extra <= room:
            points.add((min(rows.MAX_COLUMNS, room - extra) - fixed // 2, o))
    return {(s, o) for s, o in points
            if not any(t >= s and p >= o and (t, p) != (s, o) for t, p in points)}


@pytest.mark.parametrize("variant", [B, envelope.Variant("T", 32, 3, 4, 2)], ids=["B", "32x3"])
def test_search_matches_the_full_search(variant):
    print(f"full search of a {variant.key_bytes}-byte key of {variant.key_columns} columns")
    full = full_search(variant)
    reduced = envelope.search(variant)
    for length in range(8, 257, 8):
        expected = full_frontier(full, length)
        assert {(s, o) for s, o, _ in envelope.frontier(reduced, length)} == expected, length


@pytest.mark.parametrize("variant", [A, B], ids=["A", "B"])
def test_random_rows_stay_inside_the_search(variant):
    draw = random.Random(2027)
    outcomes = envelope.search(variant)
    worst = {length: envelope.worst(variant, outcomes, length) for length in range(8, 257, 8)}
    checked = 0
    while checked < 3000:
        count = draw.randint(1, 16)
        types = [draw.choice([rows.STR8, rows.STR8, rows.STR16, draw.randrange(rows.UUID + 1)])
                 for _ in range(count)]
        key_list = [(draw.randrange(count), draw.random() < 0.5)
                    for _ in range(draw.randint(1, variant.key_columns))]
        schema = schema_of(types, key_list)
        values = [bytes(draw.randrange(1, 256) for _ in range(draw.choice([0, 1, 2, 3, 5, 9, 20])))
                  if envelope.is_string(t) else None for t in types]
        nulls = [draw.random() < 0.4 for _ in types]
        row = row_of(schema, values, nulls)
        if len(row) > rows.MAX_ROW_BYTES:
            continue
        u, s, o = envelope.row_shape(variant, schema, row)
        length = u * 8
        assert any(t >= s and p >= o for t, p, _ in envelope.frontier(outcomes, length))
        assert envelope.lane_cycles(variant, u, s, o) <= worst[length].cycles
        checked += 1


def test_envelope_claims():
    shared = {name: envelope.search(variant) for name, variant in envelope.VARIANTS.items()}
    assert max(o.operations for o in shared["A"]) == 14
    assert max(o.operations for o in shared["B"]) == 7

    # A: every row from 57 bytes, the eight INT32 rows at 40 bytes, nothing at 32
    for length in range(64, 257, 8):
        assert envelope.condition(A, shared["A"], length) == "every row"
    assert envelope.condition(A, shared["A"], 56) != "every row"
    assert envelope.condition(A, shared["A"], 32) == "no row"
    assert envelope.lane_cycles(A, 5, 4, 8) <= envelope.budget(A, 40)

    # A from 33 to 56 bytes, where the walker's slots cut s at 40 bytes
    assert envelope.condition(A, shared["A"], 40) == "s <= 9, o <= 8, s + o <= 16"
    assert envelope.condition(A, shared["A"], 48) == "s <= 12, o <= 10, s + o <= 22"
    assert envelope.condition(A, shared["A"], 56) == "s <= 14, o <= 12, s + o <= 27"

    # B: every row from 33 bytes, and at 24 bytes exactly while s + o <= 12
    for length in range(40, 257, 8):
        assert envelope.condition(B, shared["B"], length) == "every row"
    assert envelope.condition(B, shared["B"], 24) == "s + o <= 12"
    for s in range(1, 17):
        for o in range(1, 8):
            keeps_up = envelope.lane_cycles(B, 3, s, o) <= envelope.budget(B, 24)
            assert keeps_up == (s + o <= 12)


def test_shared_columns_make_no_slower_row():
    for variant in (A, B):
        shared = envelope.search(variant, shared=True)
        distinct = envelope.search(variant, shared=False)
        for length in range(24, 257, 8):
            assert (envelope.worst(variant, shared, length).cycles
                    == envelope.worst(variant, distinct, length).cycles)
            assert (envelope.condition(variant, shared, length)
                    == envelope.condition(variant, distinct, length))


@pytest.mark.parametrize("variant", [A, B], ids=["A", "B"])
@pytest.mark.parametrize("shared", [True, False], ids=["shared", "distinct"])
def test_witness_rows_have_their_shape(variant, shared):
    outcomes = envelope.search(variant, shared)
    for length in range(24, 257, 8):
        case = envelope.worst(variant, outcomes, length)
        schema, row = envelope.witness(variant, case.outcome, length)
        assert len(row) == length
        assert envelope.row_shape(variant, schema, row) == (case.u, case.s, case.o)


def run_check(document):
    return subprocess.run([sys.executable, "-m", "model.envelope", "--check",
                           "--document", str(document)],
                          cwd=ROOT, capture_output=True, text=True)


def test_specification_tables_are_current():
    result = run_check(envelope.SPECIFICATION)
    assert result.returncode == 0, result.stderr


def test_check_fails_on_a_changed_table(tmp_path):
    text = envelope.SPECIFICATION.read_text()
    changed = tmp_path / "changed.rst"
    assert "17 to 24    12.34" in text
    changed.write_text(text.replace("17 to 24    12.34", "17 to 24    12.35"))
    result = run_check(changed)
    assert result.returncode == 1 and "differs" in result.stderr

    missing = tmp_path / "missing.rst"
    missing.write_text(text.replace(".. END named rows table", ""))
    result = run_check(missing)
    assert result.returncode == 1 and "named rows" in result.stderr


def test_unit_test_groups():
    # The worst-case groups of the key assembler's unit test
    S, I = rows.STR8, rows.INT8
    schema = schema_of([I] * 7 + [S], [(c, False) for c in range(8)])
    row = row_of(schema, [1] * 7 + [bytes(range(1, 41))], [False] * 8)
    assert envelope.row_shape(A, schema, row) == (7, 5, 14)

    schema = schema_of([I] * 3 + [S], [(c, False) for c in range(4)])
    row = row_of(schema, [1] * 3 + [bytes(range(1, 41))], [False] * 4)
    assert envelope.row_shape(B, schema, row) == (7, 3, 7)

    schema = schema_of([S] * 14 + [rows.INT32, rows.INT64], [(14, True), (15, False)])
    row = row_of(schema, [b"ab"] * 14 + [1, 2], [False] * 16)
    assert envelope.row_shape(A, schema, row)[1:] == (15, 2)

    schema = schema_of([rows.STR16, S, rows.INT32], [(0, True), (1, False)])
    row = row_of(schema, [bytes(90), bytes(70), 7], [False] * 3)
    assert envelope.row_shape(A, schema, row)[1:] == (2, 8)

    schema = schema_of([S, rows.DEC128, rows.STR16, rows.INT64], [(3, False), (1, True), (0, False)])
    for first, operations in ((0, 4), (100, 5)):
        row = row_of(schema, [bytes(first), 5, bytes(256 - 35 - first), -5], [False] * 4)
        assert envelope.row_shape(A, schema, row) == (32, 2, operations)
    assert envelope.row_shape(B, schema, row) == (32, 2, 2)
