# Block RAM parity in the model and its case files

import functools
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

import pytest

from model import keys, registers, rows
from model.case import Case, CaseError

import reference as ref
from reference import DATE, DEC128, INT8, INT16, INT32, INT64, STR8, STR16
from test_cli import (COUNTER_RECORD, EXPECT_RECORD, HOST_RECORDS, link_count, link_rows, parse,
                      read_records, replay, replay_host)

ROOT = pathlib.Path(__file__).resolve().parents[2]
TIMEOUT = 300
KEY_BYTES = {"A": 32, "B": 16}
C = ord("c")
PARITY_REGISTERS = {registers.PARITY_INJECT, registers.PARITY_STATUS, registers.PARITY_LAST} | {
    registers.PARITY_COUNT + word for word in range(7)}


def reads(column_types, key_list, values, key_bytes, nulls=0, trailing=b""):
    """Model and reference reads of one row, which must agree."""
    raw = [ref.encode_value(t, v) for t, v in zip(column_types, values)]
    row = ref.encode_row(raw, nulls, trailing)
    schema = ref.schema(column_types, key_list)
    found = keys.collation_reads(schema, row, key_bytes)
    assert found == ref.collation_operations(column_types, key_list, row, key_bytes)
    return found


def entries(text, collation=0):
    return tuple(256 * collation + x for x in text)


# Counted reads of single rows

def test_reads_two_characters_an_operation():
    assert reads([STR8], [ref.key_desc(0)], [b"abcde"], 32) == [
        entries(b"ab"), entries(b"cd"), entries(b"e")]


def test_byte_past_an_odd_string_is_not_read():
    found = reads([STR8, INT8], [ref.key_desc(0, collation=1), ref.key_desc(1)], [b"abc", C], 32)
    assert found == [entries(b"ab", 1), entries(b"c", 1)]
    found = reads([STR8, INT8], [ref.key_desc(0, collation=1), ref.key_desc(1)], [b"ab", C], 32)
    assert 256 + C not in {e for operation in found for e in operation}


def test_empty_and_null_strings_read_nothing():
    assert reads([STR8], [ref.key_desc(0)], [b""], 16) == [()]
    assert reads([STR8], [ref.key_desc(0, nullable=True)], [b"cc"], 16, nulls=1) == []


def test_not_null_column_ignores_its_null_bit():
    assert reads([STR8], [ref.key_desc(0)], [b"cc"], 16, nulls=1) == [entries(b"cc")]


def test_numeric_keys_and_non_key_strings_read_nothing():
    found = reads([INT16, STR8, INT32, STR16], [ref.key_desc(0), ref.key_desc(2)],
                  [0x6363, b"ccc", 0x63636363, b"cccc"], 32)
    assert found == []


def test_collation_number_selects_the_entry():
    found = reads([STR8, STR8], [ref.key_desc(0, collation=2), ref.key_desc(1, collation=15)],
                  [b"c", b"c"], 32)
    assert found == [(2 * 256 + C,), (15 * 256 + C,)]


@pytest.mark.parametrize("nullable", [False, True])
def test_long_string_stops_at_the_key_width(nullable):
    text = b"abcdefghijklmnopqrstuvwxyz"
    found = reads([STR8], [ref.key_desc(0, nullable=nullable)], [text], 16)
    assert found == [entries(text[i:i + 2]) for i in range(0, 8, 2)]
    found = reads([STR16], [ref.key_desc(0, nullable=nullable)], [text], 32)
    assert found == [entries(text[i:i + 2]) for i in range(0, 16, 2)]


def test_operation_that_fills_the_key_reads_both_characters():
    # 12 bytes ahead leave 4 in B, which the first operation fills
    found = reads([INT64, INT32, STR8], [ref.key_desc(0), ref.key_desc(1), ref.key_desc(2)],
                  [1, 2, b"abcd"], 16)
    assert found == [entries(b"ab")]

    # 15 bytes ahead leave 1, and the operation still reads two characters
    key_list = [ref.key_desc(0), ref.key_desc(1), ref.key_desc(2, nullable=True), ref.key_desc(3)]
    found = reads([INT64, INT32, INT16, STR8], key_list, [1, 2, 3, b"cdef"], 16)
    assert found == [entries(b"cd")]


def test_columns_after_a_full_key_are_not_read():
    key_list = [ref.key_desc(c) for c in range(8)]
    found = reads([INT32] * 7 + [STR8], key_list, [5] * 7 + [b"cccc"], 32)
    assert found == [entries(b"cc")]
    found = reads([DEC128, DEC128, STR8], [ref.key_desc(0), ref.key_desc(1), ref.key_desc(2)],
                  [1, 2, b"c"], 32)
    assert found == []
    found = reads([STR8, STR8], [ref.key_desc(0), ref.key_desc(1)], [b"abcdefgh", b"c"], 16)
    assert found == [entries(b"ab"), entries(b"cd"), entries(b"ef"), entries(b"gh")]


def test_null_fixed_column_takes_its_width():
    key_list = [ref.key_desc(0, nullable=True), ref.key_desc(1, nullable=True), ref.key_desc(2)]
    found = reads([INT64, DATE, STR8], key_list, [0, 0, b"abcdef"], 16, nulls=0b011)
    assert found == [entries(b"ab")]


def test_error_rows_read_nothing():
    raw = [ref.encode_value(STR8, b"ccc")]
    row = ref.encode_row(raw, column_count=2)
    assert keys.collation_reads(ref.schema([STR8], [ref.key_desc(0)]), row, 32) is None


def test_failed_operations_count_once_an_operation():
    bad = {256 + C}
    assert keys.failed_operations([entries(b"cc", 1), entries(b"ac", 1), entries(b"ab", 1)], bad) == 2
    assert keys.failed_operations([], bad) == 0
    assert keys.failed_operations(None, bad) == 0


# Case files

CASE_NAMES = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("parity_reg_*.json"))
CREATED = []


@functools.cache
def generated(name):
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
def parity_case(request):
    return generated(request.param)


def collation_cases():
    return [name for name in CASE_NAMES
            if any(entry["ram"] == "collation"
                   for entry in json.loads((ROOT / "tests" / "cases" / f"{name}.json").read_text())
                   .get("parity", []))]


def parity_records(folder):
    return [line.split() for line in read_records(folder / "parity.txt")[:-1]]


def host_records(folder):
    """Host records with burst data attached, as (code, fields)."""
    records = parse(folder / "host.txt", HOST_RECORDS)
    found = []
    position = 0
    while records[position][0] != "E":
        code, fields = records[position]
        position += 1
        if code == "B":
            count = int(fields[1], 16)
            data = [int(record[1][0], 16) for record in records[position:position + count]]
            position += count
            found.append(("B", int(fields[0], 16), data))
        elif code in "RP":
            found.append((code,) + tuple(int(field, 16) for field in fields))
        else:
            found.append((code,) + fields)
    return found


# Replay the rows through the reference, with the entry's rule applied
def reference_results(folder):
    key_bytes = int(read_records(folder / "case.txt")[1].split()[1])
    results, counters, _ = replay(folder)
    records = parity_records(folder)
    injected = [r for r in records if r[0] == "I"]
    if not injected:
        return results, {}, counters, None
    code, entry = int(injected[0][1], 16), int(injected[0][2], 16)
    states = replay_host(folder, key_bytes)
    failed = {}
    for l in range(link_count(folder)):
        state, bank = 0, None
        for kind, seq, data, _ in link_rows(folder / f"link{l}.txt"):
            if kind == "F":
                state = data if seq == "wait" else state
                continue
            if kind == "C":
                bank = data[6] & 1 if data[3] & 2 else bank
                continue
            if bank is None:
                continue
            types, key_list = states[state].layout(bank)
            operations = ref.collation_operations(types, key_list, data, key_bytes)
            count = sum(1 for operation in operations or [] if entry in operation)
            if count:
                failed[(l, seq)] = count
                if code == registers.CODE_COLLATION:
                    results[l][seq] = (seq, 0, 1)
    return results, failed, counters, (code, entry)


def test_case_reads_version_6(parity_case):
    name, _, folder = parity_case
    first = read_records(folder / "host.txt")[0].split()
    assert first[:2] == ["R", "000000"]
    assert int(first[2], 16) >> 8 & 0xFF == 6, f"{name}: ID read expects {first[2]}"


def test_collation_rows_match_the_reference(parity_case):
    name, source, folder = parity_case
    results, failed, _, injected = reference_results(folder)
    for l in range(link_count(folder)):
        expect = [(int(s, 16), int(r, 16), int(e))
                  for _, (s, r, e) in parse(folder / f"expect{l}.txt", EXPECT_RECORD)[:-1]]
        assert expect == results[l], f"{name}: expect{l}.txt differs from the reference"
    listed = {(int(r[1]), int(r[2], 16)): int(r[3], 16) for r in parity_records(folder) if r[0] == "Y"}
    assert listed == failed, f"{name}: rows that read the injected entry"

    # the collation count: every lane in counters.txt, one lane by the testbench
    counters = {f[0]: int(f[1], 16) for _, f in parse(folder / "counters.txt", COUNTER_RECORD)[:-1]}
    if injected is None:
        assert "PARITY_COLLATION" not in counters
    elif injected[0] == registers.CODE_COLLATION:
        assert counters["PARITY_COLLATION"] == sum(failed.values())
    else:
        assert counters["PARITY_COLLATION"] == 0


def test_collation_cases_reach_their_targets():
    names = collation_cases()
    assert {"parity_reg_collation_a", "parity_reg_collation_b", "parity_reg_lane_a",
            "parity_reg_lane_b", "parity_reg_unused_a", "parity_reg_unused_b"} <= set(names)
    for name in names:
        _, source, folder = generated(name)
        _, failed, _, (code, entry) = reference_results(folder)
        if "unused" in name:
            assert not failed, f"{name}: a row reads the unused entry"
            continue
        rows_read = len(failed)
        total = sum(1 for l in range(link_count(folder))
                    for item in link_rows(folder / f"link{l}.txt") if item[0] == "R")
        assert 0.1 * total < rows_read < 0.6 * total, f"{name}: {rows_read} of {total} rows read the entry"
        assert any(count > 1 for count in failed.values()), f"{name}: no row fails twice"
        if code >= registers.CODE_LANE_COLLATION:
            assert rows_read >= 60, f"{name}: too few rows for the lane rule"


def test_unused_entry_case_has_zero_bytes_past_odd_strings():
    _, _, folder = generated("parity_reg_unused_a")
    key_bytes = 32
    states = replay_host(folder, key_bytes)
    types, key_list = states[0].layout(0)
    odd = 0
    for l in range(link_count(folder)):
        for kind, seq, data, _ in link_rows(folder / f"link{l}.txt"):
            if kind != "R":
                continue
            spans = ref.column_spans(types, data, len(data))
            offset, size = spans[1]
            if (size - 1) % 2 and not data[4] & 2 and data[offset + size] == 0:
                odd += 1
    assert odd > 100


def test_collation_injection_traffic():
    for name in collation_cases():
        _, source, folder = generated(name)
        (code, entry) = reference_results(folder)[3]
        host = host_records(folder)
        inject = [i for i, record in enumerate(host) if record[:2] == ("B", registers.PARITY_INJECT)]
        assert len(inject) == 1
        word = host[inject[0]][2][0]
        given = source["parity"][0]
        assert word == (code << 8 | given["bit"])
        assert host[inject[0] + 1] == ("R", registers.PARITY_INJECT, word, 0xFFFFFFFF)
        assert host[inject[0] + 2][:2] == ("B", registers.COLLATION + entry)
        assert host[inject[0] + 3] == ("R", registers.PARITY_INJECT, 0, 0xFFFFFFFF)
        assert inject[0] < [r[0] for r in host].index("G")
        assert code == (registers.CODE_COLLATION if "lane" not in given
                        else registers.CODE_LANE_COLLATION + given["lane"])


def test_queue_injections_are_counted_in_turn():
    for variant in "ab":
        name, source, folder = generated(f"parity_reg_queues_{variant}")
        host = host_records(folder)
        injections = [i for i, record in enumerate(host) if record[:2] == ("B", registers.PARITY_INJECT)]
        assert len(injections) == len(source["parity"]) == 6
        kinds = {entry["ram"] for entry in source["parity"]}
        assert kinds == {"ingest", "order", "result"}
        assert {entry["link"] for entry in source["parity"] if entry["ram"] == "ingest"} == {0, 1, 2}
        counts = {}
        for index, entry in zip(injections, source["parity"]):
            word = host[index][2][0]
            code = word >> 8
            assert word & 0x7F == entry["bit"]
            assert host[index - 1] == ("W", str(entry["after"]["link"]), f"{entry['after']['row']:x}")
            assert host[index + 1] == ("P", registers.PARITY_INJECT, 0, 0xFFFFFFFF)
            assert host[index + 2] == ("T", "20000")
            count_word = {"ingest": 1 + entry.get("link", 0), "order": 4, "result": 5}[entry["ram"]]
            counts[count_word] = counts.get(count_word, 0) + 1
            assert ("R", registers.PARITY_COUNT + count_word, counts[count_word],
                    0xFFFFFFFF) in host[index + 3:index + 5]
            last = next(r for r in host[index:] if r[:2] == ("R", registers.PARITY_LAST))
            assert last[2] >> 16 & 0x1F == code and last[2] >> 31 == 1
            if entry["ram"] == "ingest":
                assert code == 8 + entry["link"]
                assert last[2] & 0x600 == (0x200 if entry["bit"] < 36 else 0x400)
            if entry["ram"] in ("order", "result"):
                assert host[index + 3] == ("P", registers.PORT_STATUS, 0, 0xC)
        lines = parity_records(folder)
        results = sum(1 for entry in source["parity"] if entry["ram"] == "result")
        restarts = results + sum(1 for entry in source["parity"] if entry["ram"] == "order")
        assert ["S", str(results)] in lines
        for l in range(3):
            ingest = sum(1 for entry in source["parity"] if entry.get("link") == l)
            assert ["C", str(l), "parity", str(ingest)] in lines
            assert ["C", str(l), "reset", str(restarts)] in lines


def test_broken_load_is_refused_until_written_from_word_0():
    for variant, ram in (("a", registers.CODE_ORDER), ("b", registers.CODE_RESULT)):
        name, source, folder = generated(f"parity_reg_broken_{variant}")
        host = host_records(folder)
        broken = 1 << 18
        inject = next(i for i, r in enumerate(host) if r[:2] == ("B", registers.PARITY_INJECT))
        assert host[inject][2][0] >> 8 == ram
        assert ("R", registers.BANK_STATUS, broken, broken) in host[inject:inject + 12]
        commits = [i for i, r in enumerate(host) if r == ("B", registers.CONTROL, [registers.COMMIT[1]])]
        assert len(commits) == 3
        assert host[commits[0] + 1] == ("R", registers.REFUSED, 1, 0xFFFFFFFF)
        assert host[commits[1] + 1] == ("R", registers.REFUSED, 2, 0xFFFFFFFF)

        # the only schema word 0 write between the break and the accepted commit
        word_0 = [i for i, r in enumerate(host) if r[:2] == ("B", registers.schema_address(1, 0))]
        assert len(word_0) == 2 and word_0[0] < inject < commits[1] < word_0[1] < commits[2]
        assert host[commits[2] + 1] == ("R", registers.BANK_STATUS, 0,
                                        registers.REFUSED_BIT | registers.BANK_OPEN[1] | broken)

        # bank 1's rows come after the accepted commit and differ from bank 0's
        results, _, _, _ = reference_results(folder)
        assert len({r for l in results for _, r, _ in l}) > 100


def test_histogram_case_masks_the_injected_counts():
    for variant in "ab":
        name, source, folder = generated(f"parity_reg_histogram_{variant}")
        host = host_records(folder)
        reads = [r for r in host if r[0] == "R" and registers.HISTOGRAM <= r[1] < registers.HISTOGRAM + 0x400]
        bank_1 = {r[3] for r in reads if r[1] >= registers.HISTOGRAM + 0x200}
        assert bank_1 == {0x7FFFFFFF}
        assert {r[3] for r in reads if r[1] < registers.HISTOGRAM + 0x200} == {0xFFFFFFFF}
        assert sum(1 for r in reads if r[2] == 0) >= 512
        assert ("R", registers.PARITY_STATUS, 0x100, 0x100) in host
        assert ("R", registers.PARITY_STATUS, 0, 0x100) in host
        assert ("R", registers.PARITY_COUNT + 6, 2, 0xFFFFFFFF) in host


def test_cases_without_parity_keep_their_vectors(tmp_path):
    folder = tmp_path / "short_b"
    subprocess.run([sys.executable, "-m", "model", "gen", str(ROOT / "tests" / "cases" / "short_b.json"),
                    "-o", str(folder)], cwd=ROOT, check=True, capture_output=True, timeout=TIMEOUT)
    assert read_records(folder / "parity.txt") == ["E"]
    for record in host_records(folder):
        assert not (record[0] in "BRP" and record[1] in PARITY_REGISTERS), record
    assert "PARITY_COLLATION" not in (folder / "counters.txt").read_text()


# Refused case files

BASE = {
    "seed": 1, "variant": "B",
    "schemas": {"s": {"columns": [{"type": "STR8"}, {"type": "INT32"}], "keys": [{"column": 0}]}},
    "loads": [{"bank": 0, "schema": "s", "splitters": {"sample": 512}}],
    "links": [[{"batch": 0}, {"rows": 20}], [], []],
}


def case_with(**changes):
    spec = json.loads(json.dumps(BASE))
    spec.update(changes)
    return Case(spec)


@pytest.mark.parametrize("parity,message", [
    ([{"ram": "collation", "entry": 5, "bit": 18}], "bit 18"),
    ([{"ram": "collation", "entry": 4096, "bit": 1}], "entry 4096"),
    ([{"ram": "collation", "lane": 8, "entry": 5, "bit": 1}], "no lane 8"),
    ([{"ram": "collation", "entry": 5, "bit": 1}, {"ram": "collation", "entry": 6, "bit": 1}], "one collation"),
    ([{"ram": "ingest", "link": 0, "bit": 69, "after": {"link": 0, "row": 3}}], "bit 69"),
    ([{"ram": "order", "bit": 25, "after": {"link": 0, "row": 3}}], "bit 25"),
    ([{"ram": "result", "bit": 35, "after": {"link": 0, "row": 3}}], "bit 35"),
    ([{"ram": "histogram", "bank": 0, "bit": 33, "after": {"link": 0, "row": 3}}], "bit 33"),
    ([{"ram": "order", "bit": 1, "after": {"link": 0, "row": 19}}], "not before the last row"),
    ([{"ram": "order", "bit": 1, "after": {"link": 1, "row": 0}}], "not before the last row"),
    ([{"ram": "fifo", "bit": 1}], "unknown RAM"),
    ([{"ram": "collation", "entry": 5, "bit": 1},
      {"ram": "order", "bit": 1, "after": {"link": 0, "row": 3}}], "case of its own"),
    ([{"ram": "histogram", "bank": 0, "bit": 32, "after": {"link": 0, "row": 3}},
      {"ram": "order", "bit": 1, "after": {"link": 0, "row": 3}}], "case of their own"),
])
def test_bad_parity_entries_are_refused(parity, message):
    with pytest.raises(CaseError, match=message):
        case_with(parity=parity)


def test_one_lane_needs_a_case_without_faults():
    links = [[{"batch": 0}, {"rows": 5}, {"fault": "crc"}, {"rows": 5}], [], []]
    with pytest.raises(CaseError, match="without faults"):
        case_with(parity=[{"ram": "collation", "lane": 1, "entry": 5, "bit": 1}], links=links)


def test_histogram_reads_need_a_case_without_replays():
    with pytest.raises(CaseError, match="without replays"):
        case_with(parity=[{"ram": "order", "bit": 1, "after": {"link": 0, "row": 3}}], histogram=True)


def test_injected_weight_enters_the_table():
    case = case_with(parity=[{"ram": "collation", "lane": 2, "entry": 0x61, "bit": 4, "weight": 0x1234}])
    assert case.collation[0x61] == 0x1234
    assert case.collation_injection["code"] == registers.CODE_LANE_COLLATION + 2
