#!/usr/bin/env python3
"""Lane test vectors from the bit-exact model"""

import argparse
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import keys, rows, secded, tree  # noqa: E402
from model.case import Bank                 # noqa: E402
from model.rows import (INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE,  # noqa: E402
                        DEC64, DEC128, STR8, STR16, UUID, FIXED_WIDTH)

KEY_BYTES = {"A": 32, "B": 16}


def key_desc(column, descending=False, nullable=False, nulls_last=False, collation=0) -> dict:
    return {"column": column, "descending": descending, "nullable": nullable,
            "nulls_last": nulls_last, "collation": collation}


def make_schema(types, key_list) -> dict:
    return {"column_count": len(types), "column_types": list(types), "keys": key_list}


class Writer:
    def __init__(self, variant: str, seed: int):
        self.key_bytes = KEY_BYTES[variant]
        self.key_cols = self.key_bytes // 4
        self.rng = random.Random(seed)
        self.collation = keys.identity_collation()
        self.schemas: list[dict | None] = [None, None]
        self.banks: list[Bank | None] = [None, None]
        self.lines: list[str] = []
        self.corrected = 0
        self.fatal = 0
        self.bad_entries: set[int] = set()
        self.events: list[int] = []

    def phase(self, name: str) -> None:
        self.lines.append(f"P {name}")

    def setting(self, gap: int, stall: int) -> None:
        """Percent of cycles between rows left idle, and of results not taken."""
        self.lines.append(f"T {gap} {stall}")

    def schema(self, bank: int, schema: dict) -> None:
        types = list(schema["column_types"]) + [0] * (rows.MAX_COLUMNS - len(schema["column_types"]))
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
            " ".join("%x" % t for t in types), " ".join("%x" % d for d in descs)))

    def splitters(self, bank: int, splitters: list[bytes]) -> None:
        model_bank = Bank(bank, self.schemas[bank], splitters, {})
        model_bank.store()
        self.banks[bank] = model_bank
        for index, splitter in enumerate(splitters):
            self.store(bank, index, secded.encode_splitter(splitter))

    def store(self, bank: int, index: int, codewords: list[int]) -> None:
        word = 0
        for k, codeword in enumerate(codewords):
            word |= codeword << (secded.CODE_BITS * k)
        digits = len(codewords) * secded.CODE_BITS // 4
        self.lines.append(f"W {bank} {tree.node_of_index(index):03x} {word:0{digits}x}")

    def flip_root(self, bank: int, bit: int) -> None:
        """Store the root splitter with one bit inverted, so every walk of
        the bank corrects one step."""
        model_bank = self.banks[bank]
        index = tree.index_of_node(1)
        codewords = secded.encode_splitter(model_bank.splitters[index])
        codewords[0] ^= 1 << bit
        model_bank.injections[index] = (0, [bit])
        model_bank.store()
        self.store(bank, index, codewords)

    def collate(self, entry: int, weight: int) -> None:
        self.collation[entry] = weight
        self.bad_entries.discard(entry)
        self.lines.append(f"C {entry:03x} {weight:04x}")

    def flip(self, entry: int, bit: int) -> None:
        """Write an entry again with one stored bit inverted."""
        self.bad_entries.add(entry)
        self.lines.append(f"F {entry:03x} {self.collation[entry]:04x} {bit}")

    def check_events(self) -> None:
        last = self.events[-1] if self.events else 0
        self.lines.append(f"Q {len(self.events)} {last:03x}")
        self.events = []

    def string_reads(self, bank: int, data: bytes) -> list[list[int]]:
        """Entries read by the operations of a row whose first key column
        is a string short enough to be read whole."""
        schema = self.schemas[bank]
        desc = schema["keys"][0]
        column = desc["column"]
        assert schema["column_types"][column] == STR8
        nulls = int.from_bytes(data[4:6], "little")
        if desc["nullable"] and nulls >> column & 1:
            return []
        offset, size = keys.walk(schema["column_types"], data, len(data))[column]
        chars = data[offset + 1:offset + size]
        assert 2 * len(chars) + 3 <= self.key_bytes
        base = 256 * desc["collation"]
        return [[base + x for x in chars[k:k + 2]] for k in range(0, len(chars), 2)]

    def row(self, bank: int, data: bytes, info_error: bool = False) -> None:
        if info_error:
            key = None
        else:
            key, _ = keys.build_key(self.schemas[bank], data, self.collation, self.key_bytes)
        if key is not None and self.bad_entries:
            for entries in self.string_reads(bank, data):
                bad = [e for e in entries if e in self.bad_entries]
                if bad:
                    self.events.append(bad[0])
                    key = None
        unit_list = rows.units(data)
        if info_error:
            unit_list = unit_list[:1]
        if key is None:
            range_index, error = 0, 1
        else:
            range_index, corrected, fatal = self.banks[bank].search(key)
            self.corrected += corrected
            self.fatal += fatal
            error = int(fatal > 0)
            if error:
                range_index = 0
        self.lines.append(f"R {bank} {int(info_error)} {len(unit_list)} {range_index:03x} {error}")
        self.lines += [f"U {unit:016x}" for unit in unit_list]

    def drain(self) -> None:
        self.lines.append("D")
        self.lines.append(f"N {self.corrected} {self.fatal}")
        self.corrected = 0
        self.fatal = 0

    def value(self, type_code: int):
        rng = self.rng
        if type_code == FLOAT32:
            return struct.pack("<f", rng.uniform(-1e3, 1e3))
        if type_code == FLOAT64:
            return struct.pack("<d", rng.choice([rng.uniform(-1e6, 1e6), 0.0, -0.0]))
        if type_code in (STR8, STR16):
            return bytes(rng.choice(b"abcxyz") for _ in range(rng.randint(0, 6)))
        if type_code == UUID:
            halves = [bytes(8), bytes(7) + b"\x01", b"\x80" + bytes(7), b"\xff" * 8]
            return rng.choice(halves) + rng.choice(halves)
        bits = 8 * FIXED_WIDTH[type_code]
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        return rng.choice([max(low, min(high, rng.randint(-300, 300))), rng.randint(low, high)])

    def random_row(self, bank: int) -> bytes:
        schema = self.schemas[bank]
        values = [self.value(t) for t in schema["column_types"]]
        nulls = [self.rng.random() < 0.2 for _ in values]
        return rows.encode_row(schema, values, nulls)


def spread_splitters(out: Writer, bank: int, count: int) -> list[bytes]:
    """Sorted splitters taken from the keys of sample rows, so that rows
    land in ranges across the whole tree."""
    sample = []
    while len(sample) < 4 * count:
        key, _ = keys.build_key(out.schemas[bank], out.random_row(bank), out.collation, out.key_bytes)
        if key is not None:
            sample.append(key)
    sample.sort()
    return [sample[(i + 1) * len(sample) // (count + 1)] for i in range(count)]


def generate(variant: str, seed: int) -> Writer:
    out = Writer(variant, seed)
    wide = variant == "A"

    # Mixed types in bank 0, integers in bank 1
    mixed = [INT32, STR8, FLOAT64, INT64, DATE, INT16, STR16, DEC128, FLOAT32, INT8]
    mixed_keys = [key_desc(1, nullable=True), key_desc(0, descending=True), key_desc(2),
                  key_desc(4, nullable=True, nulls_last=True)]
    if wide:
        mixed_keys += [key_desc(3), key_desc(6, descending=True, nullable=True), key_desc(5), key_desc(8)]
    integers = [INT32] * out.key_cols + ([INT64] * 3 if wide else [])
    integer_keys = [key_desc(c) for c in range(out.key_cols)]

    out.phase("load")
    out.setting(0, 0)
    out.schema(0, make_schema(mixed, mixed_keys))
    out.schema(1, make_schema(integers, integer_keys))
    out.splitters(0, spread_splitters(out, 0, tree.SPLITTERS))
    out.splitters(1, spread_splitters(out, 1, tree.SPLITTERS))

    out.phase("mixed")
    out.setting(20, 30)
    for _ in range(300):
        bank = out.rng.randrange(2)
        out.row(bank, out.random_row(bank), info_error=out.rng.random() < 0.05)
    wrong_count = rows.encode_row(make_schema([INT32], [key_desc(0)]), [5], [False])
    out.row(1, wrong_count)
    out.drain()

    out.phase("corrected")
    out.setting(0, 0)
    out.flip_root(1, 17)
    for _ in range(100):
        out.row(1, out.random_row(1))
    out.drain()

    # Design rows back to back: 64 bytes for A, 24 for B, every result taken
    out.phase("design-rows")
    for _ in range(400):
        out.row(1, out.random_row(1))
    out.drain()

    # UUID key columns behind a string, loaded into bank 0 after the drain
    out.phase("uuid")
    out.setting(20, 30)
    uuid_keys = [key_desc(1), key_desc(3, descending=True, nullable=True)]
    if wide:
        uuid_keys += [key_desc(0), key_desc(2, nullable=True, nulls_last=True)]
    out.schema(0, make_schema([STR8, UUID, INT16, UUID], uuid_keys))
    out.splitters(0, spread_splitters(out, 0, tree.SPLITTERS))
    for _ in range(200):
        out.row(0, out.random_row(0))
    out.drain()

    # A collation entry with one bit inverted: rows whose string key reads
    # it return error results until it is written again
    out.phase("collation-parity")
    out.setting(10, 30)
    out.schema(0, make_schema([STR8, INT32, STR8], [key_desc(0, nullable=True), key_desc(1),
                                                    key_desc(2, collation=3)]))
    out.splitters(0, spread_splitters(out, 0, tree.SPLITTERS))
    entry = ord("a")
    out.flip(entry, 4)
    for _ in range(150):
        out.row(0, out.random_row(0))
    out.drain()
    out.check_events()
    out.phase("collation-rewritten")
    out.collate(entry, out.collation[entry])
    for _ in range(50):
        out.row(0, out.random_row(0))
    out.drain()
    out.check_events()
    out.lines.append("E")
    return out


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=sorted(KEY_BYTES), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    out = generate(arguments.variant, arguments.seed)
    (arguments.out / "lane.txt").write_text("\n".join(out.lines) + "\n")
    count = sum(line.startswith("R ") for line in out.lines)
    print(f"gen_vectors: variant {arguments.variant}: {count} rows in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
