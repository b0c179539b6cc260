# Vector generation end to end

import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

import reference as ref

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ["errors", "ecc_b", "notnull_int_a", "notnull_int_b"]
BUILD = ROOT / "build" / "model_tests"
TIMEOUT = 120

HEX = r"[0-9a-fA-F]+"
DEC = r"[0-9]+"
HOST_RECORDS = {
    "B": rf"B ({HEX}) ({HEX})",
    "D": rf"D ({HEX})",
    "R": rf"R ({HEX}) ({HEX}) ({HEX})",
    "W": rf"W ([0-2]) ({HEX})",
    "T": rf"T ({DEC})",
    "P": rf"P ({HEX}) ({HEX}) ({HEX})",
    "M": rf"M ({DEC})",
    "G": r"G",
    "E": r"E",
}
LINK_RECORDS = {
    "R": rf"R ({HEX}) ({HEX})",
    "C": rf"C ({HEX})",
    "U": rf"U ({HEX})",
    "F": rf"F (crc|sync|seq|clk|pause|reset|wait) ({DEC})",
    "E": r"E",
}
EXPECT_RECORD = r"X ([0-9a-fA-F]+) ([0-9a-fA-F]{3}) ([01])"
COUNTER_RECORD = r"N (ECC_CORRECTED|ECC_FATAL|ERROR_ROWS|PARITY_COLLATION) ([0-9a-fA-F]+)"


# Generation and parsing

@pytest.fixture(scope="module", params=CASES)
def case(request):
    name = request.param
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    source = ROOT / "tests" / "cases" / f"{name}.json"
    print(f"generating {name} into {folder}", flush=True)
    result = subprocess.run([sys.executable, "-m", "model", "gen", str(source), "-o", str(folder)],
                            cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    assert result.returncode == 0, f"model gen failed:\n{result.stdout}\n{result.stderr}"
    return name, json.loads(source.read_text()), folder


def read_records(path):
    assert path.is_file(), f"missing {path.name}"
    text = path.read_text()
    assert text.endswith("\n"), f"{path.name}: last line is not terminated"
    lines = text.split("\n")[:-1]
    assert lines, f"{path.name}: empty"
    for number, line in enumerate(lines, 1):
        assert line.strip() and line == line.strip(), f"{path.name}:{number}: blank or padded line"
    assert lines[-1] == "E", f"{path.name}: last record is {lines[-1]!r}, not E"
    assert "E" not in lines[:-1], f"{path.name}: E before the end"
    return lines


def parse(path, formats):
    records = []
    for number, line in enumerate(read_records(path), 1):
        pattern = formats.get(line[0]) if isinstance(formats, dict) else formats
        match = re.fullmatch(pattern, line) if pattern else None
        if match is None and line != "E":
            pytest.fail(f"{path.name}:{number}: cannot parse {line!r}")
        records.append((line[0], match.groups() if match else ()))
    return records


# Read rows as (kind, seq, bytes, units) and faults as (F, kind, argument, None)
def link_rows(path):
    items = []
    records = parse(path, LINK_RECORDS)
    position = 0
    while records[position][0] != "E":
        code, fields = records[position]
        position += 1
        if code == "F":
            items.append(("F", fields[0], int(fields[1]), None))
            continue
        assert code in "RC", f"{path.name}: record {code} outside a row"
        count = int(fields[-1], 16)
        units = records[position:position + count]
        assert len(units) == count and all(unit[0] == "U" for unit in units), (
            f"{path.name}: row {fields} lacks its {count} units")
        values = [int(unit[1][0], 16) for unit in units]
        assert all(value < 2**64 for value in values)
        data = b"".join(value.to_bytes(8, "little") for value in values)
        position += count
        seq = int(fields[0], 16) if code == "R" else None
        items.append((code, seq, data, count))
    return items


def link_count(folder):
    lines = read_records(folder / "case.txt")
    return int(lines[2].split()[1])


# Files and formats

def test_case_file(case):
    name, source, folder = case
    lines = read_records(folder / "case.txt")
    assert len(lines) == 5
    assert lines[0] == f"V {source['variant'].lower()}"
    assert lines[1] == f"K {32 if source['variant'] == 'A' else 16}"
    assert lines[2] == f"L {len(source['links'])}"
    assert lines[3] == f"S {source['seed']}"


def test_every_file_parses(case):
    name, source, folder = case
    links = link_count(folder)
    expected = {"case.txt", "host.txt", "counters.txt"}
    expected |= {f"link{l}.txt" for l in range(links)} | {f"expect{l}.txt" for l in range(links)}
    present = {path.name for path in folder.iterdir() if path.suffix == ".txt"}
    assert expected <= present, f"missing {sorted(expected - present)}"

    host = parse(folder / "host.txt", HOST_RECORDS)
    assert [code for code, _ in host].count("G") == 1
    position = 0
    while host[position][0] != "E":
        code, fields = host[position]
        position += 1
        if code == "B":
            count = int(fields[1], 16)
            assert all(record[0] == "D" for record in host[position:position + count])
            position += count
        else:
            assert code != "D", f"host.txt: D record outside a burst at {position}"
    markers = [int(fields[0]) for code, fields in host if code == "M"]
    assert markers == list(range(1, len(markers) + 1))

    for l in range(links):
        link_rows(folder / f"link{l}.txt")
        parse(folder / f"expect{l}.txt", EXPECT_RECORD)
    parse(folder / "counters.txt", COUNTER_RECORD)


def test_expect_lists_every_data_row(case):
    name, source, folder = case
    for l in range(link_count(folder)):
        items = link_rows(folder / f"link{l}.txt")
        sent = [seq for kind, seq, _, _ in items if kind == "R"]
        assert sent == list(range(len(sent))), f"link{l}: sequence numbers not consecutive from 0"
        expect = [(int(s, 16), int(r, 16), int(e))
                  for _, (s, r, e) in parse(folder / f"expect{l}.txt", EXPECT_RECORD)[:-1]]
        assert [seq for seq, _, _ in expect] == sent, f"expect{l}.txt does not follow link{l}.txt"
        for seq, range_number, error in expect:
            assert range_number < 512
            assert range_number == 0 or not error, f"link{l} row {seq}: error with range"


def test_rows_occupy_whole_units(case):
    name, source, folder = case
    for l in range(link_count(folder)):
        for kind, seq, data, count in link_rows(folder / f"link{l}.txt"):
            if kind == "F":
                continue
            length = int.from_bytes(data[:2], "little")
            assert length > 0
            assert count == -(-length // 8), f"link{l} row {seq}: length {length}, {count} units"
            if kind == "C":
                assert length == 8 and data[3] & 1, f"link{l}: malformed control row"
            else:
                assert data[3] == 0 and data[6] == 0 and data[7] == 0, f"link{l} row {seq}"


# Independent replay of the host writes and the rows

class Banks:
    def __init__(self, key_bytes):
        self.key_bytes = key_bytes
        self.collation = ref.identity_weights()
        self.schema = [{}, {}]
        self.stored = [[[0] * (key_bytes // 8) for _ in range(512)] for _ in range(2)]
        self.staged = {}
        self.inject = 0
        self.decoded = {}

    def copy(self):
        other = Banks.__new__(Banks)
        other.key_bytes = self.key_bytes
        other.collation = list(self.collation)
        other.schema = [dict(words) for words in self.schema]
        other.stored = [[list(node) for node in bank] for bank in self.stored]
        other.staged = {}
        other.inject = 0
        other.decoded = {}
        return other

    def write(self, address, data):
        words_per_splitter = self.key_bytes // 4
        if address == 0x000103:
            self.inject = data
        elif 0x000200 <= address < 0x000240:
            bank, offset = divmod(address - 0x000200, 0x20)
            self.schema[bank][offset] = data
        elif 0x010000 <= address < 0x012000:
            bank, offset = divmod(address - 0x010000, 0x1000)
            index, word = divmod(offset, words_per_splitter)
            assert index < 511, f"splitter write past index 510 at {address:06x}"
            self.staged.setdefault((bank, index), {})[word] = data
            if word == words_per_splitter - 1:
                self.store(bank, index)
        elif 0x020000 <= address < 0x021000:
            self.collation[address - 0x020000] = data & 0xFFFF

    def store(self, bank, index):
        words = self.staged.pop((bank, index))
        assert sorted(words) == list(range(self.key_bytes // 4)), f"splitter {index} incomplete"
        splitter = b"".join(words[w].to_bytes(4, "big") for w in range(self.key_bytes // 4))
        codewords = [ref.encode(int.from_bytes(splitter[8 * k:8 * k + 8], "big"))
                     for k in range(self.key_bytes // 8)]
        inject = self.inject
        target = inject >> 16 & 3
        if inject >> 7 & 1:
            codewords[target] ^= 1 << (inject & 0x7F)
        if inject >> 15 & 1:
            codewords[target] ^= 1 << (inject >> 8 & 0x7F)
        self.inject = 0
        self.stored[bank][ref.node_of_index(index)] = codewords

    def layout(self, bank):
        words = self.schema[bank]
        count = words.get(0, 0) & 0x1F
        key_count = words.get(0, 0) >> 8 & 0xF
        types = [words.get(1 + c // 8, 0) >> 4 * (c % 8) & 0xF for c in range(min(count, 16))]
        types += [0] * (count - len(types))
        key_list = []
        for k in range(key_count):
            word = words.get(8 + k, 0)
            key_list.append(ref.key_desc(word & 0xF, bool(word >> 4 & 1), bool(word >> 5 & 1),
                                         bool(word >> 6 & 1), word >> 8 & 0xF))
        return types, key_list

    def node(self, bank, node):
        if (bank, node) not in self.decoded:
            results = [ref.decode(codeword) for codeword in self.stored[bank][node]]
            data = b"".join(value.to_bytes(8, "big") for value, _ in results)
            statuses = {status for _, status in results}
            self.decoded[(bank, node)] = (data, bool(statuses & {"corrected", "check"}),
                                          "fatal" in statuses)
        return self.decoded[(bank, node)]


# Take the bank contents at G and at each marker
def replay_host(folder, key_bytes):
    banks = Banks(key_bytes)
    states = []
    records = parse(folder / "host.txt", HOST_RECORDS)
    position = 0
    while records[position][0] != "E":
        code, fields = records[position]
        position += 1
        if code == "B":
            address, count = int(fields[0], 16), int(fields[1], 16)
            for offset in range(count):
                banks.write(address + offset, int(records[position + offset][1][0], 16))
            position += count
        elif code in "GM":
            states.append(banks.copy())
    return states


def replay(folder):
    lines = read_records(folder / "case.txt")
    key_bytes = int(lines[1].split()[1])
    states = replay_host(folder, key_bytes)
    results = []
    counters = {"ECC_CORRECTED": 0, "ECC_FATAL": 0, "ERROR_ROWS": 0}
    faults = []
    for l in range(link_count(folder)):
        state = 0
        bank = None
        link_results = []
        for item in link_rows(folder / f"link{l}.txt"):
            if item[0] == "F":
                _, fault, argument, _ = item
                if fault == "wait":
                    assert argument == state + 1, f"link{l}: wait {argument} out of order"
                    state = argument
                else:
                    faults.append((l, fault))
                continue
            kind, seq, data, _ = item
            if kind == "C":
                if data[3] & 2:
                    bank = data[6] & 1
                continue

            range_number, error = 0, 1
            if bank is not None:
                banks = states[state]
                types, key_list = banks.layout(bank)
                key, _ = ref.build_key(types, key_list, data, banks.collation, key_bytes)
                if key is not None:
                    node, fatal = 1, False
                    for _ in range(ref.LEVELS):
                        splitter, corrected, uncorrectable = banks.node(bank, node)
                        counters["ECC_CORRECTED"] += corrected
                        counters["ECC_FATAL"] += uncorrectable
                        fatal |= uncorrectable
                        node = 2 * node + (1 if key >= splitter else 0)
                    if not fatal:
                        range_number, error = node - 512, 0
            counters["ERROR_ROWS"] += error
            link_results.append((seq, range_number, error))
        results.append(link_results)
    return results, counters, faults


@pytest.fixture(scope="module")
def replayed(case):
    name, source, folder = case
    print(f"replaying {name}", flush=True)
    return replay(folder)


def test_expect_matches_replay(case, replayed):
    name, source, folder = case
    results, _, _ = replayed
    for l, link_results in enumerate(results):
        expect = [(int(s, 16), int(r, 16), int(e))
                  for _, (s, r, e) in parse(folder / f"expect{l}.txt", EXPECT_RECORD)[:-1]]
        wrong = [(want, got) for want, got in zip(link_results, expect) if want != got]
        assert len(expect) == len(link_results)
        assert not wrong, (f"expect{l}.txt: {len(wrong)} rows differ, first (replayed, file): "
                           f"{wrong[:5]}")


def test_case_reaches_its_targets(case, replayed):
    name, source, folder = case
    results, counters, _ = replayed
    rows = [row for link_results in results for row in link_results]
    ranges = {range_number for _, range_number, error in rows if not error}
    assert len(ranges) > 100, f"{name}: rows reach only {len(ranges)} ranges"
    if name == "errors":
        assert counters["ERROR_ROWS"] > 100
    if name == "ecc_b":
        assert counters["ECC_CORRECTED"] > 0 and counters["ECC_FATAL"] > 0


def test_counters_match_replay(case, replayed):
    name, source, folder = case
    _, counters, faults = replayed
    assert not faults, f"{name}: counters are predicted only without faults"
    written = {fields[0]: int(fields[1], 16)
               for _, fields in parse(folder / "counters.txt", COUNTER_RECORD)[:-1]}
    assert written["ERROR_ROWS"] == counters["ERROR_ROWS"]
    for counter in ("ECC_CORRECTED", "ECC_FATAL"):
        assert written.get(counter) == counters[counter], counter
