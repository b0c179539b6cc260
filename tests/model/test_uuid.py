# UUID column type

import functools
import json
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import uuid

import pytest

from model import keys, registers, rows, tree

import reference as ref
from reference import INT8, INT16, INT32, STR8, STR16, UUID
from test_cli import (COUNTER_RECORD, EXPECT_RECORD, link_count, link_rows, parse, read_records,
                      replay, replay_host)

ROOT = pathlib.Path(__file__).resolve().parents[2]
TIMEOUT = 300
KEY_BYTES = {"A": 32, "B": 16}
RESERVED = [12, 13, 14, 15]

LOW = "00000000-0000-0000-0000-000000000001"
HIGH = "00000001-0000-0000-0000-000000000000"

PLACEMENTS = [(descending, nullable, nulls_last) for descending in (False, True)
              for nullable, nulls_last in ((False, False), (True, False), (True, True))]
PLACEMENT_IDS = [("desc_" if d else "asc_")
                 + ("nulls_last" if l else "nulls_first" if n else "not_null")
                 for d, n, l in PLACEMENTS]


def sample_texts():
    texts = [LOW, HIGH, "00000000-0000-0000-0000-000000000000",
             "ffffffff-ffff-ffff-ffff-ffffffffffff", "7fffffff-ffff-ffff-ffff-ffffffffffff",
             "80000000-0000-0000-0000-000000000000", "00000000-0000-0000-7fff-ffffffffffff",
             "00000000-0000-0000-8000-000000000000", "00000000-0000-0001-0000-000000000000",
             "00000000-0000-0000-0100-000000000000", "123e4567-e89b-12d3-a456-426614174000"]

    # Set one byte at every position, low and high
    for position in range(16):
        for value in (0x01, 0x80):
            data = bytearray(16)
            data[position] = value
            texts.append(str(uuid.UUID(bytes=bytes(data))))
    draw = random.Random(1101)
    texts += [str(uuid.UUID(int=draw.getrandbits(128))) for _ in range(20)]
    return texts


SAMPLES = sample_texts()


def raw(text):
    return uuid.UUID(text).bytes


def model_v(text, weights, collation=0):
    return keys.normalize(rows.UUID, raw(text), weights, collation)


# Type code and row encoding

def test_type_code_and_width():
    assert rows.type_code("UUID") == rows.UUID == UUID == 11
    assert rows.type_code("uuid") == 11
    assert rows.FIXED_WIDTH[rows.UUID] == 16
    assert not rows.is_reserved(11)
    assert [code for code in range(16) if rows.is_reserved(code)] == RESERVED


def test_row_encoding_is_rfc4122_order():
    text = "00112233-4455-6677-8899-aabbccddeeff"
    assert rows.encode_value(rows.UUID, text).hex() == "00112233445566778899aabbccddeeff"
    assert rows.encode_value(rows.UUID, text) != uuid.UUID(text).bytes_le
    for sample in SAMPLES:
        assert rows.encode_value(rows.UUID, sample) == ref.encode_value(UUID, sample) == raw(sample)


def test_row_carries_uuid_after_a_string():
    schema = ref.schema([STR8, UUID, INT16], [ref.key_desc(1)])
    for text in (b"", b"abc", b"x" * 40):
        row = rows.encode_row(schema, [text, LOW, 5], [False, False, False])
        offset = 8 + 1 + len(text)
        assert row[offset:offset + 16] == raw(LOW)
        assert row == ref.encode_row([ref.encode_value(STR8, text), raw(LOW),
                                      ref.encode_value(INT16, 5)])


def test_null_uuid_keeps_full_width():
    assert rows.encode_value(rows.UUID, None) == bytes(16)


MALFORMED = ["00000000-0000-0000-0000-00000000000", "00000000000000000000000000000000",
             "0000000g-0000-0000-0000-000000000000", "{00000000-0000-0000-0000-000000000000}"]


@pytest.mark.parametrize("bad", MALFORMED)
def test_malformed_text_is_refused(bad):
    with pytest.raises(ValueError):
        rows.encode_value(rows.UUID, bad)


# Normalized value

def test_normalized_form_is_the_row_bytes(identity, mixed_collations):
    for text in SAMPLES:
        assert model_v(text, identity) == raw(text)
        assert ref.normalize(UUID, raw(text), identity) == raw(text)
        assert model_v(text, mixed_collations, 7) == raw(text)


def test_order_is_bytewise(identity):
    encoded = [model_v(text, identity) for text in SAMPLES]
    numbers = [uuid.UUID(text).int for text in SAMPLES]
    mismatches = ref.order_mismatches(encoded, lambda i, j: ref.compare(numbers[i], numbers[j]),
                                      SAMPLES)
    assert not mismatches, f"{len(mismatches)} pairs out of order, first: {mismatches[:5]}"


def test_halves_in_row_order(identity):
    # A key built from bytes 8 to 15 first, as DEC128's split reads, orders these the other way
    assert model_v(LOW, identity) < model_v(HIGH, identity)
    assert raw(LOW)[8:] + raw(LOW)[:8] > raw(HIGH)[8:] + raw(HIGH)[:8]
    byte7 = "00000000-0000-0001-0000-000000000000"
    byte8 = "00000000-0000-0000-0100-000000000000"
    assert model_v(byte8, identity) < model_v(byte7, identity)
    assert model_v(byte7, identity).hex() == "0000000000000001" + "00" * 8


def test_no_sign_inversion(identity):
    below = "7fffffff-ffff-ffff-ffff-ffffffffffff"
    above = "80000000-0000-0000-0000-000000000000"
    assert model_v(below, identity) < model_v(above, identity)
    assert model_v(above, identity)[0] == 0x80


def test_not_sql_server_order(identity):
    # SQL Server's uniqueidentifier compares bytes 10 to 15 first. The bridge permutes the
    # bytes for it, so the key keeps row order.
    earlier = "ffffffff-ffff-ffff-ffff-000000000000"
    later = "00000000-0000-0000-0000-000000000001"
    assert model_v(later, identity) < model_v(earlier, identity)


# Descending order and nulls

def test_descending_inverts_every_byte(identity):
    desc = ref.key_desc(0, descending=True)
    encoded = [keys.field(desc, rows.UUID, raw(text), False, identity) for text in SAMPLES]
    assert encoded == [bytes(b ^ 0xFF for b in raw(text)) for text in SAMPLES]
    numbers = [uuid.UUID(text).int for text in SAMPLES]
    mismatches = ref.order_mismatches(encoded, lambda i, j: -ref.compare(numbers[i], numbers[j]),
                                      SAMPLES)
    assert not mismatches, mismatches[:5]


@pytest.mark.parametrize("descending,nullable,nulls_last", PLACEMENTS, ids=PLACEMENT_IDS)
def test_field_order(descending, nullable, nulls_last, identity):
    # Nulls carry a real value in the row, which must not show
    values = SAMPLES + [None, None]
    raws = [raw(text) for text in SAMPLES] + [raw(HIGH), raw(LOW)]
    desc = ref.key_desc(0, descending=descending, nullable=nullable, nulls_last=nulls_last)
    encoded = [keys.field(desc, rows.UUID, data, value is None, identity)
               for value, data in zip(values, raws)]
    for value, data, field in zip(values, raws, encoded):
        assert field == ref.field(desc, UUID, data, value is None, identity)
        assert len(field) == 16 + nullable

    def expected(i, j):
        a, b = values[i], values[j]
        if not nullable:
            a, b = uuid.UUID(bytes=raws[i]).int, uuid.UUID(bytes=raws[j]).int
        elif a is None or b is None:
            if a is None and b is None:
                return 0
            return (1 if nulls_last else -1) * (1 if a is None else -1)
        else:
            a, b = uuid.UUID(a).int, uuid.UUID(b).int
        return -ref.compare(a, b) if descending else ref.compare(a, b)

    mismatches = ref.order_mismatches(encoded, expected, [repr(v) for v in values])
    assert not mismatches, mismatches[:5]


FIELD_FORMS = [
    # value, null, descending, nullable, nulls last, field
    (LOW, False, False, False, False, "00" * 15 + "01"),
    (LOW, True, False, False, False, "00" * 15 + "01"),
    (LOW, False, True, False, False, "ff" * 15 + "fe"),
    (HIGH, False, False, True, False, "01" + "00000001" + "00" * 12),
    (HIGH, False, True, True, True, "01" + "fffffffe" + "ff" * 12),
    (HIGH, True, False, True, False, "00" * 17),
    (HIGH, True, True, True, False, "00" * 17),
    (HIGH, True, False, True, True, "ff" + "00" * 16),
    (HIGH, True, True, True, True, "ff" + "00" * 16),
]


@pytest.mark.parametrize("text,is_null,descending,nullable,nulls_last,form", FIELD_FORMS)
def test_field_form(text, is_null, descending, nullable, nulls_last, form, identity):
    desc = ref.key_desc(0, descending=descending, nullable=nullable, nulls_last=nulls_last)
    assert keys.field(desc, rows.UUID, raw(text), is_null, identity).hex() == form
    assert ref.field(desc, UUID, raw(text), is_null, identity).hex() == form


# Key positions and truncation

def position_row(position, text, ahead, is_null):
    """Row with a string ahead, position - 1 INT8 key columns and the UUID."""
    column_types = [STR16] + [INT8] * (position - 1) + [UUID]
    raws = [ref.encode_value(STR16, b"s" * ahead)]
    raws += [ref.encode_value(INT8, column) for column in range(position - 1)] + [raw(text)]
    return column_types, ref.encode_row(raws, null_bitmap=is_null << position)


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("descending,nullable,nulls_last", PLACEMENTS, ids=PLACEMENT_IDS)
def test_every_key_position(variant, descending, nullable, nulls_last, identity):
    key_bytes = KEY_BYTES[variant]
    for position in range(1, key_bytes // 4 + 1):
        key_list = [ref.key_desc(column) for column in range(1, position)]
        key_list.append(ref.key_desc(position, descending, nullable, nulls_last))
        for text in (LOW, HIGH, SAMPLES[-1]):
            for ahead in (0, 7, 40):
                for is_null in (False, True):
                    column_types, row = position_row(position, text, ahead, is_null)
                    key, cause = keys.build_key(ref.schema(column_types, key_list), row, identity,
                                                key_bytes)
                    assert cause is None
                    assert (key, cause) == ref.build_key(column_types, key_list, row, identity,
                                                         key_bytes)

                    # Check the field starts after the narrow fields and is cut at the key's end
                    field = ref.field(key_list[-1], UUID, raw(text), is_null, identity)
                    start = position - 1
                    assert key[start:] == (field + bytes(key_bytes))[:key_bytes - start]


@pytest.mark.parametrize("descending", [False, True], ids=["ascending", "descending"])
@pytest.mark.parametrize("nulls_last", [False, True], ids=["nulls_first", "nulls_last"])
def test_b_nullable_first_column_loses_last_byte(descending, nulls_last, identity):
    schema = ref.schema([UUID], [ref.key_desc(0, descending, True, nulls_last)])
    base = "12345678-9abc-def0-1234-56789abcde00"
    twin = "12345678-9abc-def0-1234-56789abcdeff"
    found = {}
    for text in (base, twin):
        row = ref.encode_row([raw(text)])
        key, cause = keys.build_key(schema, row, identity, 16)
        assert cause is None
        value = raw(text)[:15]
        assert key == b"\x01" + (bytes(b ^ 0xFF for b in value) if descending else value)
        found[text] = key
    assert found[base] == found[twin]

    # Check both land in one range, beside a splitter equal to their key
    splitters = sorted([found[base]] + [bytes([i // 2 + 1]) + bytes(15) for i in range(510)])
    nodes = tree.load(splitters)
    assert tree.search(found[base], nodes) == tree.search(found[twin], nodes)

    # Check a null is its marker and 15 zero bytes
    key, _ = keys.build_key(schema, ref.encode_row([raw(base)], null_bitmap=1), identity, 16)
    assert key == (b"\xff" if nulls_last else b"\x00") + bytes(15)


def test_a_nullable_second_column_loses_last_byte(identity):
    column_types = [UUID, STR8, UUID]
    key_list = [ref.key_desc(0), ref.key_desc(2, nullable=True)]
    row = ref.encode_row([raw(HIGH), ref.encode_value(STR8, b"abc"), raw(SAMPLES[-1])])
    key, cause = keys.build_key(ref.schema(column_types, key_list), row, identity, 32)
    assert cause is None
    assert key == raw(HIGH) + b"\x01" + raw(SAMPLES[-1])[:15]


# The review's case: halves in the wrong order

def review_nodes():
    splitter = keys.build_key(ref.schema([UUID], [ref.key_desc(0)]), ref.encode_row([raw(HIGH)]),
                              ref.identity_weights(), 32)[0]
    return tree.load([splitter] + [b"\xff" * 32] * 510)


def review_key(text):
    return keys.build_key(ref.schema([UUID], [ref.key_desc(0)]), ref.encode_row([raw(text)]),
                          ref.identity_weights(), 32)[0]


def test_review_case_ranges():
    nodes = review_nodes()
    assert review_key(HIGH) == raw(HIGH) + bytes(16)
    assert tree.search(review_key(LOW), nodes) == 0
    assert tree.search(review_key(HIGH), nodes) == 1
    assert ref.walk(review_key(LOW), nodes)[0] == 0
    assert ref.walk(review_key(HIGH), nodes)[0] == 1


def test_review_case_tells_swapped_halves():
    nodes = review_nodes()

    def swapped(text):
        data = raw(text)
        return data[8:] + data[:8] + bytes(16)

    # Check the upper half read first moves HIGH below splitter 0
    assert tree.search(swapped(HIGH), nodes) == 0
    assert tree.search(swapped(LOW), nodes) == 0


# Reserved codes and the ID register

@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("code", RESERVED)
def test_reserved_codes_give_error_rows(variant, code, identity):
    key_bytes = KEY_BYTES[variant]
    row = ref.encode_row([ref.encode_value(INT32, 5), bytes(16), ref.encode_value(INT16, 1)])
    for key_list in ([ref.key_desc(0)], [ref.key_desc(1)]):
        column_types = [INT32, code, INT16]
        assert keys.build_key(ref.schema(column_types, key_list), row, identity,
                              key_bytes) == (None, "reserved_type")
        assert ref.build_key(column_types, key_list, row, identity, key_bytes) == (
            None, "reserved_type")


@pytest.mark.parametrize("variant", ["A", "B"])
def test_uuid_code_gives_no_error_row(variant, identity):
    key_bytes = KEY_BYTES[variant]
    row = ref.encode_row([ref.encode_value(INT32, 5), raw(LOW), ref.encode_value(INT16, 1)])
    for key_list in ([ref.key_desc(0)], [ref.key_desc(1)]):
        key, cause = keys.build_key(ref.schema([INT32, 11, INT16], key_list), row, identity,
                                    key_bytes)
        assert cause is None and key is not None


def test_uuid_column_past_end(identity):
    row = ref.encode_row([ref.encode_value(INT32, 5), raw(LOW)])
    cut = ref.header(len(row) - 1, 2) + row[8:-1]
    assert keys.build_key(ref.schema([INT32, UUID], [ref.key_desc(0)]), cut, identity,
                          32) == (None, "past_end")


@pytest.mark.parametrize("variant,code", [("A", 0x0A), ("B", 0x0B)])
def test_id_reads_version_6(variant, code):
    value = registers.id_value(variant)
    assert value >> 8 & 0xFF == 6
    assert value == 0x52500600 | code


# Case files of the type

CASE_NAMES = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("uuid_*.json"))
CREATED = []


@functools.cache
def generated(name):
    """Vector folder of a case, written once to a folder of its own."""
    folder = pathlib.Path(tempfile.mkdtemp(prefix=f"{name}-"))
    CREATED.append(folder)
    source = ROOT / "tests" / "cases" / f"{name}.json"
    print(f"generating {name} into {folder}", flush=True)
    result = subprocess.run([sys.executable, "-m", "model", "gen", str(source), "-o", str(folder)],
                            cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    assert result.returncode == 0, f"model gen failed:\n{result.stdout}\n{result.stderr}"
    return name, json.loads(source.read_text()), folder


@pytest.fixture(scope="module", autouse=True)
def remove_generated():
    yield
    for folder in CREATED:
        shutil.rmtree(folder, ignore_errors=True)


@pytest.fixture(params=CASE_NAMES)
def uuid_case(request):
    return generated(request.param)


@functools.cache
def expected_results(folder):
    return [[(int(s, 16), int(r, 16), int(e))
             for _, (s, r, e) in parse(folder / f"expect{l}.txt", EXPECT_RECORD)[:-1]]
            for l in range(link_count(folder))]


@functools.cache
def data_rows(folder):
    """Every data row with the column types and keys of its bank at that point."""
    key_bytes = int(read_records(folder / "case.txt")[1].split()[1])
    states = replay_host(folder, key_bytes)
    found = []
    for l in range(link_count(folder)):
        state, bank = 0, None
        for kind, seq, data, _ in link_rows(folder / f"link{l}.txt"):
            # Count the reload markers passed
            if kind == "F":
                state = data if seq == "wait" else state
                continue
            if kind == "C":
                bank = data[6] & 1 if data[3] & 2 else bank
                continue
            types, key_list = states[state].layout(bank) if bank is not None else ([], [])
            found.append((l, seq, bank, types, key_list, data))
    return found


def test_case_reads_version_2_or_later(uuid_case):
    name, source, folder = uuid_case
    first = read_records(folder / "host.txt")[0].split()
    assert first[:2] == ["R", "000000"]
    assert int(first[2], 16) >> 8 & 0xFF >= 2, f"{name}: ID read expects {first[2]}"
    assert int(first[2], 16) >> 8 & 0xFF == registers.VERSION, f"{name}: ID read expects {first[2]}"


def test_case_expect_matches_replay(uuid_case):
    name, source, folder = uuid_case
    results, counters, _ = replay(folder)
    assert results == expected_results(folder)
    written = {fields[0]: int(fields[1], 16)
               for _, fields in parse(folder / "counters.txt", COUNTER_RECORD)[:-1]}
    assert written["ERROR_ROWS"] == counters["ERROR_ROWS"]


def test_case_errors_only_from_reserved_codes(uuid_case):
    name, source, folder = uuid_case
    flags = {(l, seq): error for l, link in enumerate(expected_results(folder))
             for seq, _, error in link}
    uuid_rows = 0
    for l, seq, bank, types, key_list, data in data_rows(folder):
        if any(code in RESERVED for code in types):
            assert flags[(l, seq)] == 1, f"{name}: link {l} row {seq} on a reserved type"
        else:
            assert flags[(l, seq)] == 0, f"{name}: link {l} row {seq} is an error row"
            uuid_rows += UUID in types
    assert uuid_rows > 100


def test_uuid_offsets_vary(uuid_case):
    name, source, folder = uuid_case
    offsets = {}
    for l, seq, bank, types, key_list, data in data_rows(folder):
        if any(code in RESERVED for code in types):
            continue
        spans = ref.column_spans(types, data, int.from_bytes(data[:2], "little"))
        for desc in key_list:
            if types[desc["column"]] == UUID:
                offsets.setdefault((bank, tuple(types), desc["column"]), set()).add(
                    spans[desc["column"]][0])
    assert offsets
    fixed = [column for column, seen in offsets.items() if len(seen) < 2]
    if name == "uuid_long_b":
        assert all(seen == {8} for seen in offsets.values())
    else:
        assert not fixed, f"{name}: UUID key columns at one offset only: {fixed}"


@pytest.mark.parametrize("name", ["uuid_long_a", "uuid_long_b"])
def test_long_cases_keep_the_design_row(name):
    name, source, folder = generated(name)
    length = {"A": 64, "B": 24}[source["variant"]]
    rows_seen = data_rows(folder)
    assert len(rows_seen) == 60000
    assert {int.from_bytes(data[:2], "little") for *_, data in rows_seen} == {length}
    ranges = {r for link in expected_results(folder) for _, r, _ in link}
    assert len(ranges) > 400


def test_review_case_lands_in_ranges_0_and_1():
    name, source, folder = generated("uuid_review_a")
    results = {(l, seq): (r, e) for l, link in enumerate(expected_results(folder))
               for seq, r, e in link}
    seen = {LOW: 0, HIGH: 0}
    for l, seq, bank, types, key_list, data in data_rows(folder):
        assert types == [STR8, UUID, INT16] and key_list == [ref.key_desc(1)]
        offset, _ = ref.column_spans(types, data, int.from_bytes(data[:2], "little"))[1]
        text = str(uuid.UUID(bytes=data[offset:offset + 16]))
        if text in seen:
            assert results[(l, seq)] == ({LOW: 0, HIGH: 1}[text], 0), f"link {l} row {seq}: {text}"
            seen[text] += 1
    assert min(seen.values()) >= 20, seen


def test_b_case_cuts_the_first_column():
    name, source, folder = generated("uuid_keys_b")
    results = {(l, seq): r for l, link in enumerate(expected_results(folder)) for seq, r, _ in link}
    groups = {}
    for l, seq, bank, types, key_list, data in data_rows(folder):
        if types != [STR8, UUID, INT32] or data[4] >> 1 & 1:
            continue
        assert key_list[0] == ref.key_desc(1, nullable=True)
        offset, _ = ref.column_spans(types, data, int.from_bytes(data[:2], "little"))[1]
        value = data[offset:offset + 16]
        groups.setdefault(value[:15], []).append((value[15], results[(l, seq)]))

    # Check UUIDs that differ only in the byte past the key share a range
    split = [group for group in groups.values() if len({last for last, _ in group}) > 1]
    assert len(split) >= 10, f"only {len(split)} groups differ in the last byte alone"
    for group in split:
        assert len({found for _, found in group}) == 1, group


# Coverage of the case set

def case_key_columns(variant):
    found = []
    for path in sorted((ROOT / "tests" / "cases").glob("uuid_*.json")):
        spec = json.loads(path.read_text())
        if spec["variant"] != variant:
            continue
        for schema in spec["schemas"].values():
            types = [rows.type_code(column["type"]) for column in schema["columns"]]
            for position, desc in enumerate(schema["keys"], 1):
                if types[desc["column"]] == UUID:
                    placement = (desc.get("descending", False), desc.get("nullable", False),
                                 desc.get("nulls_last", False) and desc.get("nullable", False))
                    ahead = any(t in (STR8, STR16) for t in types[:desc["column"]])
                    found.append((path.stem, position, placement, ahead))
    return found


@pytest.mark.parametrize("variant", ["A", "B"])
def test_cases_cover_every_position_and_placement(variant):
    found = case_key_columns(variant)
    positions = {position for _, position, _, ahead in found if ahead}
    assert positions >= set(range(1, KEY_BYTES[variant] // 4 + 1)), sorted(positions)
    placements = {placement for _, _, placement, _ in found}
    assert placements == set(PLACEMENTS), sorted(placements)


@pytest.mark.parametrize("name", ["uuid_swap_a", "uuid_swap_b"])
def test_swap_cases_replace_dec128_in_place(name):
    spec = json.loads((ROOT / "tests" / "cases" / f"{name}.json").read_text())
    schemas = spec["schemas"]
    decimal = [rows.type_code(c["type"]) for c in schemas["decimal"]["columns"]]
    replaced = [rows.type_code(c["type"]) for c in schemas["uuid"]["columns"]]
    column = decimal.index(rows.DEC128)
    assert replaced[column] == UUID
    assert decimal[:column] + decimal[column + 1:] == replaced[:column] + replaced[column + 1:]
    assert schemas["decimal"]["keys"][0]["column"] == schemas["uuid"]["keys"][0]["column"] == column

    # Check a batch-start for the UUID bank follows DEC128 rows with no pause between
    banks = {load["bank"]: load["schema"] for load in spec["loads"] if "marker" not in load}
    swaps = 0
    for items in spec["links"]:
        items = items[:items.index({"wait": 1})]
        for before, batch, after in zip(items, items[1:], items[2:]):
            if ("rows" in before and "batch" in batch and "rows" in after
                    and banks[batch["batch"]] == "uuid" and banks[1 - batch["batch"]] == "decimal"):
                swaps += 1
    assert swaps >= 3
