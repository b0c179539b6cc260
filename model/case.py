"""Case files"""

import json
import random
from dataclasses import dataclass, field

from . import keys, registers, rows, secded, tree
from .values import ColumnGenerator, max_size

KEY_BYTES = {"A": 32, "B": 16}
LANES = {"A": 4, "B": 8}
LINKS = 3
CODE_BITS = 72
FAULTS_WITH_TIME = {"clk", "pause", "core_lock", "tx_lock"}
FAULTS = {"crc", "sync", "seq", "reset", "core_reset", "tx_reset", "reg_reset"} | FAULTS_WITH_TIME
ROW_ERRORS = ("oversize", "short", "column_count", "past_end")
SCHEMA_ERRORS = ("reserved_type", "key_column")
SAMPLE_ROWS = 4096
RANGES = 512

# RAM code, highest bit and PARITY_COUNT word of each injection kind
PARITY_RAMS = {
    "collation": (registers.CODE_COLLATION, 17, registers.COUNT_COLLATION),
    "order": (registers.CODE_ORDER, 24, registers.COUNT_ORDER),
    "result": (registers.CODE_RESULT, 34, registers.COUNT_RESULT),
    "histogram": (registers.CODE_HISTOGRAM, 32, registers.COUNT_HISTOGRAM),
    "ingest": (registers.CODE_INGEST, 68, registers.COUNT_INGEST),
}
EVEN_WORD_BITS = 36
COUNT_WORDS = 7
ERROR_SETTLE_NS = 20000
CLEAR_SWEEP_NS = 6000


class CaseError(Exception):
    pass


class Schema:
    def __init__(self, name: str, spec: dict, seed: int, key_bytes: int):
        self.name = name
        columns = spec["columns"]
        if len(columns) > rows.MAX_COLUMNS:
            raise CaseError(f"schema {name}: more than {rows.MAX_COLUMNS} columns")
        self.types = [rows.type_code(c["type"]) for c in columns]
        self.null_rates = [c.get("null_rate", 0.0) for c in columns]
        self.generators = [
            ColumnGenerator(t, c.get("values", {}), f"{seed}:pool:{name}:{i}", c.get("width"))
            for i, (t, c) in enumerate(zip(self.types, columns))
        ]
        self.keys = [{
            "column": k["column"],
            "descending": bool(k.get("descending", False)),
            "nullable": bool(k.get("nullable", False)),
            "nulls_last": bool(k.get("nulls_last", False)),
            "collation": k.get("collation", 0),
        } for k in spec["keys"]]

        # check the limits of the schema registers
        if len(self.keys) > key_bytes // 4:
            raise CaseError(f"schema {name}: {len(self.keys)} key columns for {key_bytes}-byte keys")
        for k in self.keys:
            if not 0 <= k["column"] <= 15 or not 0 <= k["collation"] <= 15:
                raise CaseError(f"schema {name}: key column field out of range")
        longest = rows.HEADER_BYTES + sum(
            max_size(t, c.get("values", {}), c.get("width")) for t, c in zip(self.types, columns))
        if longest > rows.MAX_ROW_BYTES:
            raise CaseError(f"schema {name}: rows can reach {longest} bytes")

    def as_dict(self) -> dict:
        return {"column_count": len(self.types), "column_types": self.types, "keys": self.keys}

    def columns(self, rng: random.Random, generators=None) -> list[bytes]:
        return [g(rng) for g in (generators or self.generators)]

    def row(self, rng: random.Random, null_rate: float | None = None, generators=None,
            trailing: int = 0) -> bytes:
        body = b"".join(self.columns(rng, generators))
        bitmap = 0
        for i, rate in enumerate(self.null_rates):
            if rng.random() < (rate if null_rate is None else null_rate):
                bitmap |= 1 << i
        body += rng.randbytes(min(trailing, rows.MAX_ROW_BYTES - rows.HEADER_BYTES - len(body)))
        return rows.header(rows.HEADER_BYTES + len(body), len(self.types), 0, bitmap) + body


@dataclass
class Bank:
    """Contents of one bank after one load."""
    number: int
    schema: Schema
    splitters: list[bytes]
    injections: dict[int, tuple[int, list[int]]]
    decoded: list[tuple[bytes, bool, bool]] = field(default_factory=list)
    histogram: list[int] = field(default_factory=lambda: [0] * RANGES)
    histogram_bits: list[int] = field(default_factory=list)

    def store(self) -> None:
        stored = [[]] * (tree.SPLITTERS + 1)
        for index, splitter in enumerate(self.splitters):
            codewords = secded.encode_splitter(splitter)
            if index in self.injections:
                codeword, bits = self.injections[index]
                for bit in bits:
                    codewords[codeword] ^= 1 << bit
            stored[tree.node_of_index(index)] = codewords
        self.decoded = [(b"", False, False)] + [secded.decode_splitter(c) for c in stored[1:]]

    def search(self, key: bytes) -> tuple[int, int, int]:
        """Range, corrected steps and uncorrectable steps of one walk."""
        node = 1
        corrected = fatal = 0
        for _ in range(tree.LEVELS):
            data, step_corrected, step_fatal = self.decoded[node]
            corrected += step_corrected
            fatal += step_fatal
            node = 2 * node + (key >= data)
        return node - 512, corrected, fatal


@dataclass
class Load:
    bank: Bank
    marker: int | None
    start_after: tuple[int, int] | None = None
    broken: dict | None = None
    histogram_reads: bool = False


@dataclass
class Link:
    records: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    waits: dict = field(default_factory=dict)
    last_seq: int | None = None
    ecc_corrected: int = 0
    ecc_fatal: int = 0
    segment_starts: list = field(default_factory=lambda: [0])
    collation_rows: list = field(default_factory=list)
    faults: int = 0


class Case:
    def __init__(self, spec: dict, name: str = "case"):
        self.name = name
        self.seed = int(spec["seed"])
        self.variant = spec["variant"].upper()
        if self.variant not in KEY_BYTES:
            raise CaseError(f"unknown variant {spec['variant']!r}")
        self.key_bytes = KEY_BYTES[self.variant]
        self.codewords = self.key_bytes // 8
        self.check_histogram = bool(spec.get("histogram", False))

        self.collation = keys.identity_collation()
        self.collation_numbers = []
        for entry in spec.get("collations", []):
            self._collation(entry)

        # parity injections, which also turn on the parity checks
        self.lanes = LANES[self.variant]
        self.parity_checks = "parity" in spec
        self.collation_injection = None
        self.parity_injections = []
        self.collation_count = 0
        for entry in spec.get("parity", []):
            self._parity_entry(entry)

        self.schemas = {n: Schema(n, s, self.seed, self.key_bytes)
                        for n, s in spec.get("schemas", {}).items()}

        self.loads = []
        for index, entry in enumerate(spec.get("loads", [])):
            self.loads.append(self._load(index, entry))
        markers = [load.marker for load in self.loads if load.marker is not None]
        if markers != list(range(1, len(markers) + 1)):
            raise CaseError("reload markers must run 1, 2, 3 in load order")
        if any(load.marker is None for load in self.loads[len(self.loads) - len(markers):]):
            raise CaseError("initial loads must come before reloads")

        self.variants = {}
        self.causes = {}
        link_specs = spec.get("links", [])
        if len(link_specs) > LINKS:
            raise CaseError(f"more than {LINKS} links")
        link_specs = link_specs + [[]] * (LINKS - len(link_specs))
        self.links = [self._link(number, items) for number, items in enumerate(link_specs)]

        self.error_rows = sum(e[2] for link in self.links for e in link.expected)
        self.ecc_corrected = sum(link.ecc_corrected for link in self.links)
        self.ecc_fatal = sum(link.ecc_fatal for link in self.links)
        if self.check_histogram and self.error_rows:
            raise CaseError("histogram checks need a case without error rows")
        self._check_parity_plan()
        self.host = self._host()

    # collation tables

    def _collation(self, entry: dict) -> None:
        number = entry["number"]
        if not 0 <= number <= 15 or number in self.collation_numbers:
            raise CaseError(f"collation number {number} is out of range or repeated")
        rule = entry.get("rule", "identity")
        rng = random.Random(f"{self.seed}:collation:{number}")
        if rule == "identity":
            weights = [x + 1 for x in range(256)]
        elif rule == "reverse":
            weights = [256 - x for x in range(256)]
        elif rule == "fold":
            weights = [(x - 32 if 0x61 <= x <= 0x7A else x) + 1 for x in range(256)]
        elif rule == "random":
            weights = [rng.randint(1, 0xFFFF) for _ in range(256)]
        else:
            raise CaseError(f"unknown collation rule {rule!r}")
        for byte, weight in entry.get("entries", {}).items():
            weights[int(byte, 0)] = weight
        if any(not 1 <= w <= 0xFFFF for w in weights):
            raise CaseError(f"collation {number}: weights must be 1 to 0xFFFF")
        self.collation[256 * number:256 * number + 256] = weights
        self.collation_numbers.append(number)

    # bank loads

    def _load(self, index: int, entry: dict) -> Load:
        number = entry["bank"]
        if number not in (0, 1):
            raise CaseError(f"load {index}: bank {number}")
        schema = self.schemas[entry["schema"]]
        rng = random.Random(f"{self.seed}:load:{index}")
        splitters = self._draw_splitters(entry.get("splitters", {}), schema, rng)
        injections = self._plan_injections(entry.get("inject", []), rng)
        bank = Bank(number, schema, splitters, injections)
        bank.store()
        start_after = entry.get("start_after")
        if start_after is not None:
            start_after = (start_after["link"], start_after["row"])
        broken = entry.get("break")
        if broken is not None:
            if broken.get("ram") not in ("order", "result"):
                raise CaseError(f"load {index}: a load is broken by an order or result error")
            if not 0 <= broken["bit"] <= PARITY_RAMS[broken["ram"]][1]:
                raise CaseError(f"load {index}: bit {broken['bit']} is not in the word")
            if not 1 <= broken.get("splitters", 4) <= tree.SPLITTERS - 2:
                raise CaseError(f"load {index}: splitters before the break out of range")
            if entry.get("marker") is None:
                raise CaseError(f"load {index}: only a reload can be broken")
        return Load(bank, entry.get("marker"), start_after, broken,
                    bool(entry.get("histogram_reads", False)))

    def _draw_splitters(self, spec: dict, schema: Schema, rng: random.Random) -> list[bytes]:
        if "schema" in spec:
            schema = self.schemas[spec["schema"]]
        if "keys" in spec:
            splitters = self._given_splitters(spec, schema)
        else:
            splitters = self._sampled_splitters(spec, schema, rng)

        # make duplicates, then disorder
        for _ in range(spec.get("duplicates", 0)):
            i = rng.randint(1, tree.SPLITTERS - 1)
            splitters[i] = splitters[i - 1]
        for _ in range(spec.get("unsorted", 0)):
            i, j = rng.sample(range(tree.SPLITTERS), 2)
            splitters[i], splitters[j] = splitters[j], splitters[i]
        return splitters

    def _given_splitters(self, spec: dict, schema: Schema) -> list[bytes]:
        """Splitters from the case file, the rest all ones."""
        mixed = {"sample", "values", "null_rate"} & set(spec)
        if mixed:
            raise CaseError(f"splitter keys cannot be mixed with {', '.join(sorted(mixed))}")
        given = spec["keys"]
        if not isinstance(given, list) or len(given) > tree.SPLITTERS:
            raise CaseError(f"splitter keys must be a list of at most {tree.SPLITTERS}")

        splitters = []
        for index, entry in enumerate(given):
            # take a hex string as the whole key
            if isinstance(entry, str):
                key = bytes.fromhex(entry)
                if len(key) != self.key_bytes:
                    raise CaseError(f"splitter {index}: {len(key)} bytes for a "
                                    f"{self.key_bytes}-byte key")
                splitters.append(key)
                continue

            # build the key of a row with these column values, null for a null column
            if not isinstance(entry, list) or len(entry) != len(schema.types):
                raise CaseError(f"splitter {index}: needs one value for each of the "
                                f"{len(schema.types)} columns of schema {schema.name}")
            values = [None if value is None else schema.generators[column].python(value)
                      for column, value in enumerate(entry)]
            row = rows.encode_row(schema.as_dict(), values, [value is None for value in entry])
            key, cause = keys.build_key(schema.as_dict(), row, self.collation, self.key_bytes)
            if cause is not None:
                raise CaseError(f"splitter {index}: the row gives no key ({cause})")
            splitters.append(key)
        return splitters + [b"\xff" * self.key_bytes] * (tree.SPLITTERS - len(splitters))

    def _sampled_splitters(self, spec: dict, schema: Schema, rng: random.Random) -> list[bytes]:
        generators = list(schema.generators)
        for column, values in spec.get("values", {}).items():
            column = int(column)
            generators[column] = ColumnGenerator(
                schema.types[column], values, f"{self.seed}:pool:{schema.name}:{column}:splitter")

        # sample keys and take quantiles
        count = spec.get("sample", SAMPLE_ROWS)
        if count < 512:
            raise CaseError("a splitter sample needs at least 512 rows")
        sample = []
        while len(sample) < count:
            row = schema.row(rng, spec.get("null_rate"), generators)
            key, cause = keys.build_key(schema.as_dict(), row, self.collation, self.key_bytes)
            if cause is not None:
                raise CaseError(f"schema {schema.name} cannot give splitters: {cause}")
            sample.append(key)
        sample.sort()
        return [sample[(i + 1) * count // 512] for i in range(tree.SPLITTERS)]

    def _plan_injections(self, entries: list, rng: random.Random) -> dict:
        planned = {}

        def candidates(levels):
            low, high = levels
            return [i for i in range(tree.SPLITTERS) if i not in planned
                    and low <= tree.level_of_node(tree.node_of_index(i)) <= high]

        for entry in entries:
            levels = entry.get("levels", [1, tree.LEVELS])
            if "index" in entry:
                index = entry["index"]
                if index in planned:
                    raise CaseError(f"splitter {index} injected twice")
                planned[index] = (entry.get("codeword", 0), list(entry["bits"]))
            elif entry.get("every_bit"):
                chosen = rng.sample(candidates(levels), CODE_BITS)
                for bit, index in enumerate(chosen):
                    planned[index] = (rng.randrange(self.codewords), [bit])
            elif "double" in entry:
                for index in rng.sample(candidates(levels), entry["double"]):
                    planned[index] = (rng.randrange(self.codewords), rng.sample(range(CODE_BITS), 2))
            elif "single" in entry:
                for index in rng.sample(candidates(levels), entry["single"]):
                    planned[index] = (rng.randrange(self.codewords), [rng.randrange(CODE_BITS)])
            else:
                raise CaseError(f"unknown injection {entry}")

        for codeword, bits in planned.values():
            if not 0 <= codeword < self.codewords or not 1 <= len(bits) <= 2 \
                    or len(set(bits)) != len(bits) or any(not 0 <= b < CODE_BITS for b in bits):
                raise CaseError(f"bad injection: codeword {codeword}, bits {bits}")
        return planned

    # link streams

    def _link(self, number: int, items: list) -> Link:
        link = Link()
        rng = random.Random(f"{self.seed}:link:{number}")
        view = {}
        for load in self.loads:
            if load.marker is None:
                view[load.bank.number] = load.bank
        current = None
        rows_since_batch = 0
        seq = 0
        passed = 0

        for item in items:
            # batch-start and plain control rows
            if "batch" in item:
                bank_number = item["batch"]
                if bank_number not in view:
                    raise CaseError(f"link {number}: batch-start for bank {bank_number}, not loaded")
                current = view[bank_number]
                rows_since_batch = 0
                link.records.append(("C", rows.units(rows.batch_start(bank_number))))
            elif "control" in item:
                row = rows.header(rows.HEADER_BYTES, 0, rows.FLAG_CONTROL)
                link.records.append(("C", rows.units(row)))

            # waits for the host
            elif "wait" in item:
                marker = item["wait"]
                if marker != passed + 1:
                    raise CaseError(f"link {number}: waits must run 1, 2, 3")
                reload = next((load for load in self.loads if load.marker == marker), None)
                if reload is None:
                    raise CaseError(f"link {number}: no reload has marker {marker}")
                if current is not None and current.number == reload.bank.number:
                    raise CaseError(f"link {number}: still on bank {current.number} at marker {marker}")
                if current is not None and rows_since_batch == 0:
                    raise CaseError(f"link {number}: needs a data row after its last batch-start "
                                    f"before marker {marker}")
                link.waits[marker] = (seq - 1 if seq else None,
                                      None if current is None else current.number)
                link.segment_starts.append(seq)
                view[reload.bank.number] = reload.bank
                passed = marker
                link.records.append(("F", "wait", marker))

            # faults
            elif "fault" in item:
                kind = item["fault"]
                if kind not in FAULTS:
                    raise CaseError(f"link {number}: unknown fault {kind!r}")
                if kind in FAULTS_WITH_TIME and "ns" not in item:
                    raise CaseError(f"link {number}: fault {kind} needs ns")
                if kind != "pause":
                    link.faults += 1
                link.records.append(("F", kind, item.get("ns", 0)))

            # data rows
            elif "rows" in item:
                for row in self._segment(number, item, current, rng):
                    link.records.append(("R", seq, rows.units(row)))
                    link.expected.append((seq,) + self._result(link, seq, row, current))
                    seq += 1
                    rows_since_batch += 1
            else:
                raise CaseError(f"link {number}: unknown item {item}")

        if passed != len([load for load in self.loads if load.marker is not None]):
            raise CaseError(f"link {number}: must wait for every reload marker")
        link.last_seq = seq - 1 if seq else None
        return link

    def _segment(self, number: int, item: dict, current: Bank | None,
                 rng: random.Random) -> list[bytes]:
        if "schema" in item:
            schema = self.schemas[item["schema"]]
        elif current is not None:
            schema = current.schema
        else:
            raise CaseError(f"link {number}: rows without a bank need a schema")

        # place error rows among the normal ones
        kinds = ["normal"] * item["rows"]
        errors = item.get("errors", {})
        for kind, arg in errors.items():
            if kind not in ROW_ERRORS:
                raise CaseError(f"link {number}: unknown error row kind {kind!r}")
            kinds += [kind] * (len(arg) if isinstance(arg, list) else arg)
        rng.shuffle(kinds)
        oversize = list(errors.get("oversize", [])) if isinstance(errors.get("oversize"), list) else []

        trailing = item.get("trailing", 0.0)
        pad_to = item.get("pad_to")
        result = []
        for kind in kinds:
            if kind == "normal":
                extra = rng.randint(1, 12) if rng.random() < trailing else 0
                row = schema.row(rng, item.get("null_rate"), trailing=extra)
                if pad_to is not None:
                    if not len(row) <= pad_to <= rows.MAX_ROW_BYTES:
                        raise CaseError(f"link {number}: cannot pad a {len(row)}-byte row to {pad_to}")
                    row = pad_to.to_bytes(2, "little") + row[2:] + rng.randbytes(pad_to - len(row))
                result.append(row)
            elif kind == "oversize":
                length = oversize.pop(0) if oversize else rng.randint(257, 1024)
                result.append(self._oversize_row(schema, rng, length))
            else:
                result.append(getattr(self, f"_{kind}_row")(schema, rng))

            # make sure the row shows the cause it was made for
            _, cause = keys.build_key(schema.as_dict(), result[-1], self.collation, self.key_bytes)
            if cause != (None if kind == "normal" else kind) and cause not in SCHEMA_ERRORS:
                raise CaseError(f"link {number}: a {kind} row came out as {cause}")
        return result

    def _oversize_row(self, schema: Schema, rng: random.Random, length: int) -> bytes:
        if length <= rows.MAX_ROW_BYTES:
            raise CaseError(f"oversize row of {length} bytes")
        row = schema.row(rng)
        row = row + rng.randbytes(length - len(row))
        return length.to_bytes(2, "little") + row[2:]

    def _short_row(self, schema: Schema, rng: random.Random) -> bytes:
        row = schema.row(rng)
        return rng.randint(1, 7).to_bytes(2, "little") + row[2:8]

    def _column_count_row(self, schema: Schema, rng: random.Random) -> bytes:
        count = len(schema.types)
        choices = [n for n in (count + 1, 17, count - 1, rng.randint(18, 255))
                   if 0 <= n <= 255 and n != count]
        row = bytearray(schema.row(rng))
        row[2] = choices[self._next_variant("column_count") % len(choices)]
        return bytes(row)

    def _next_variant(self, kind: str) -> int:
        """Cycle through the forms of one error row kind."""
        self.variants[kind] = self.variants.get(kind, -1) + 1
        return self.variants[kind]

    def _past_end_row(self, schema: Schema, rng: random.Random) -> bytes:
        if not schema.types:
            raise CaseError(f"schema {schema.name} has no column to run past the end")
        row = bytearray(schema.row(rng))
        length = len(row)
        spans = keys.walk(schema.types, bytes(row), length)

        # lengthen a string so that it runs past the row
        strings = [c for c, t in enumerate(schema.types) if t in rows.PREFIX_WIDTH]
        if strings and self._next_variant("past_end") % 2:
            column = rng.choice(strings)
            offset, size = spans[column]
            prefix = rows.PREFIX_WIDTH[schema.types[column]]
            claimed = size - prefix + (length - offset - size) + rng.randint(1, 40)
            if claimed < 1 << (8 * prefix):
                row[offset:offset + prefix] = claimed.to_bytes(prefix, "little")
                return bytes(row)

        # cut the row inside a column
        offset, size = spans[rng.randrange(len(schema.types))]
        cut = offset + rng.randint(0, size - 1)
        return cut.to_bytes(2, "little") + bytes(row[2:cut])

    def _result(self, link: Link, seq: int, row: bytes, current: Bank | None) -> tuple[int, int]:
        if current is None:
            self.causes["no_bank"] = self.causes.get("no_bank", 0) + 1
            return 0, 1
        key, cause = keys.build_key(current.schema.as_dict(), row, self.collation, self.key_bytes)
        if cause is not None:
            self.causes[cause] = self.causes.get(cause, 0) + 1
            return 0, 1

        # A row that reads an entry injected in every lane is an error row
        # before its search. With one lane, the testbench decides by the lane.
        injected = self.collation_injection
        if injected is not None:
            reads = keys.collation_reads(current.schema.as_dict(), row, self.key_bytes)
            failed = keys.failed_operations(reads, {injected["entry"]})
            if failed:
                link.collation_rows.append((seq, failed))
                if injected["lane"] is None:
                    self.collation_count += failed
                    self.causes["collation_parity"] = self.causes.get("collation_parity", 0) + 1
                    return 0, 1
        range_index, corrected, fatal = current.search(key)
        link.ecc_corrected += corrected
        link.ecc_fatal += fatal
        if fatal:
            self.causes["uncorrectable"] = self.causes.get("uncorrectable", 0) + 1
            return 0, 1
        current.histogram[range_index] += 1
        return range_index, 0

    # parity injections

    def _parity_entry(self, entry: dict) -> None:
        ram = entry.get("ram")
        if ram not in PARITY_RAMS:
            raise CaseError(f"parity: unknown RAM {ram!r}")
        code, top, count_word = PARITY_RAMS[ram]
        bit = entry["bit"]
        if not 0 <= bit <= top:
            raise CaseError(f"parity: bit {bit} is not in a {ram} word")

        # collation entries are written before the banks, so they need no wait
        if ram == "collation":
            if self.collation_injection is not None:
                raise CaseError("parity: one collation injection a case")
            number = entry["entry"]
            if not 0 <= number < keys.COLLATION_ENTRIES:
                raise CaseError(f"parity: collation entry {number}")
            lane = entry.get("lane")
            if lane is not None:
                if not 0 <= lane < self.lanes:
                    raise CaseError(f"parity: variant {self.variant} has no lane {lane}")
                code = registers.CODE_LANE_COLLATION + lane
            weight = entry.get("weight", self.collation[number])
            if not 1 <= weight <= 0xFFFF:
                raise CaseError("parity: collation weights must be 1 to 0xFFFF")
            self.collation[number] = weight
            self.collation_injection = {"code": code, "entry": number, "bit": bit,
                                        "weight": weight, "lane": lane}
            return

        if ram == "ingest":
            if not 0 <= entry["link"] < LINKS:
                raise CaseError(f"parity: no link {entry['link']}")
            code += entry["link"]
            count_word += entry["link"]
        if ram == "histogram":
            if entry["bank"] not in (0, 1):
                raise CaseError(f"parity: no bank {entry['bank']}")
            code += entry["bank"]
        after = entry["after"]
        self.parity_injections.append({
            "ram": ram, "code": code, "bit": bit, "count_word": count_word,
            "link": after["link"], "row": after["row"], "marker": after.get("marker", 0),
            "bank": entry.get("bank")})

    def _check_parity_plan(self) -> None:
        kinds = {injection["ram"] for injection in self.parity_injections}
        broken = [load for load in self.loads if load.broken is not None]
        faults = sum(link.faults for link in self.links)
        if self.collation_injection is not None and (kinds or broken):
            raise CaseError("parity: a collation injection needs a case of its own")
        if "histogram" in kinds and (kinds != {"histogram"} or broken):
            raise CaseError("parity: histogram injections need a case of their own")

        # a single lane gives results that only the testbench can tell
        if self.collation_injection is not None and self.collation_injection["lane"] is not None:
            if self.check_histogram or any(load.bank.injections for load in self.loads):
                raise CaseError("parity: one lane's collation error cannot be predicted with "
                                "histogram or splitter checks")
            if faults:
                raise CaseError("parity: the lanes of a one-lane collation case are known only "
                                "without faults")

        # replays count rows twice in the histogram
        replays = faults or (kinds - {"histogram"}) or broken
        if replays and (self.check_histogram or any(load.histogram_reads for load in self.loads)):
            raise CaseError("parity: histogram reads need a case without replays")

        # every wait must fall before the link's marker that follows it
        for injection in self.parity_injections:
            self._check_wait(injection["link"], injection["row"], injection["marker"], "parity")
        for load in self.loads:
            if load.start_after is not None:
                if load.marker is None:
                    raise CaseError("start_after needs a reload")
                self._check_wait(*load.start_after, load.marker - 1, "start_after")

    def _check_wait(self, number: int, row: int, marker: int, what: str) -> None:
        if not 0 <= number < LINKS:
            raise CaseError(f"{what}: no link {number}")
        link = self.links[number]
        starts = link.segment_starts + [len(link.expected)]
        if not 0 <= marker < len(link.segment_starts):
            raise CaseError(f"{what}: link {number} has no marker {marker}")
        if not starts[marker] <= row < starts[marker + 1] - 1:
            raise CaseError(f"{what}: row {row} of link {number} is not before the last row "
                            f"between markers {marker} and {marker + 1}")

    # host register traffic

    def _host(self) -> list:
        host = [("R", registers.ID, registers.id_value(self.variant), 0xFFFFFFFF)]
        self.counts = [0] * COUNT_WORDS
        self.refused = 0
        self.parity_irq = False
        self.parity_last = None
        self.histogram_undetected = 0
        self.histogram_error = [False, False]
        self.resident = {}

        # collation tables while no bank is claimed
        for number in self.collation_numbers:
            base = 256 * number
            host.append(("B", registers.collation_address(base), self.collation[base:base + 256]))
        if self.collation_injection is not None:
            host += self._collation_injection_traffic()

        # initial loads
        for load in self.loads:
            if load.marker is None:
                host += self._load_traffic(load)
        host.append(("G",))
        host += self._injections_at(0)

        # reloads once the bank is free
        for load in self.loads:
            if load.marker is None:
                continue
            if load.start_after is not None:
                host.append(("W",) + load.start_after)
            else:
                claims = []
                for number, link in enumerate(self.links):
                    last_seq, bank = link.waits[load.marker]
                    if last_seq is not None:
                        host.append(("W", number, last_seq))
                    claims.append(bank)
                host.append(("R", registers.BANK_STATUS, registers.claim_field(claims),
                             registers.CLAIM_MASK))
            free = registers.BANK_FREE[load.bank.number]
            host.append(("P", registers.BANK_STATUS, free, free))
            if load.broken is not None:
                host += self._broken_load(load)
            host += self._load_traffic(load)
            host.append(("M", load.marker))
            host += self._injections_at(load.marker)

        # final checks
        for number, link in enumerate(self.links):
            if link.last_seq is not None:
                host.append(("W", number, link.last_seq))
        host.append(("R", registers.BANK_STATUS, 0, registers.REFUSED_BIT))
        if self.check_histogram:
            for number, bank in sorted(self.resident.items()):
                host += self._histogram_reads(bank)
        if self.parity_checks:
            host += self._parity_final()
        return host

    def _load_traffic(self, load: Load) -> list:
        bank = load.bank
        number = bank.number
        traffic = []

        # read the counts of the bank's last load, which finds a bad count
        previous = self.resident.get(number)
        if load.histogram_reads and previous is not None:
            traffic += self._histogram_reads(previous)
        traffic.append(("B", registers.CONTROL, [registers.CLEAR_HISTOGRAM[number]]))
        if load.histogram_reads:
            self.histogram_error[number] = False
            traffic.append(("T", CLEAR_SWEEP_NS))
            traffic.append(self._histogram_status(number))
            traffic += [("R", registers.histogram_address(number, r), 0, 0xFFFFFFFF)
                        for r in range(RANGES)]
        self.resident[number] = bank

        # schema words
        words = registers.schema_words(bank.schema.as_dict())
        traffic.append(("B", registers.schema_address(number, 0), [words[n] for n in range(3)]))
        key_words = [words[8 + k] for k in range(len(bank.schema.keys))]
        if key_words:
            traffic.append(("B", registers.schema_address(number, 8), key_words))

        # splitters, with a break before each injected one
        burst_start = 0
        burst = []
        for index, splitter in enumerate(bank.splitters):
            if index in bank.injections:
                if burst:
                    traffic.append(("B", registers.splitter_address(
                        number, burst_start, 0, self.key_bytes), burst))
                codeword, bits = bank.injections[index]
                word = registers.inject_word(codeword, bits[0], bits[1] if len(bits) > 1 else None)
                traffic.append(("B", registers.INJECT, [word]))
                burst_start, burst = index, []
            burst += registers.splitter_words(splitter)
        traffic.append(("B", registers.splitter_address(number, burst_start, 0, self.key_bytes),
                        burst))

        # commit and check
        traffic.append(("B", registers.CONTROL, [registers.COMMIT[number]]))
        closed = registers.REFUSED_BIT | registers.BANK_OPEN[number]
        if self.parity_checks:
            closed |= 1 << (registers.BROKEN_SHIFT + number)
        traffic.append(("R", registers.BANK_STATUS, 0, closed))
        return traffic

    def _splitter_burst(self, bank: Bank, first: int, count: int) -> tuple:
        words = []
        for splitter in bank.splitters[first:first + count]:
            words += registers.splitter_words(splitter)
        return ("B", registers.splitter_address(bank.number, first, 0, self.key_bytes), words)

    def _broken_load(self, load: Load) -> list:
        """A load cut by a restart, two refused commits, and the clear of
        the refusals. The load that follows writes the bank from word 0."""
        bank = load.bank
        number = bank.number
        code, _, count_word = PARITY_RAMS[load.broken["ram"]]
        before = load.broken.get("splitters", 4)
        broken = 1 << (registers.BROKEN_SHIFT + number)
        open_bit = registers.BANK_OPEN[number]

        # open the bank and break its load with a restart
        words = registers.schema_words(bank.schema.as_dict())
        traffic = [("B", registers.CONTROL, [registers.CLEAR_HISTOGRAM[number]]),
                   ("B", registers.schema_address(number, 0), [words[n] for n in range(3)]),
                   self._splitter_burst(bank, 0, before)]
        traffic += self._queue_injection(code, load.broken["bit"], count_word)
        traffic.append(("R", registers.BANK_STATUS, broken, broken))

        # a splitter reopens the bank, and neither it nor a later one clears the mark
        for index in (before, before + 1):
            traffic.append(self._splitter_burst(bank, index, 1))
            traffic.append(("B", registers.CONTROL, [registers.COMMIT[number]]))
            self.refused += 1
            traffic.append(("R", registers.REFUSED, self.refused, 0xFFFFFFFF))
            status = registers.REFUSED_BIT | open_bit | broken
            traffic.append(("R", registers.BANK_STATUS, status, status))
            traffic.append(("R", registers.IRQ_STATUS, registers.IRQ_REFUSED, registers.IRQ_REFUSED))

        # clear the refusals, which clears the parity counters too
        traffic.append(("B", registers.CONTROL, [registers.CLEAR_COUNTERS]))
        traffic.append(("B", registers.IRQ_STATUS, [registers.IRQ_REFUSED | registers.IRQ_PARITY]))
        self.counts = [0] * COUNT_WORDS
        self.refused = 0
        self.parity_last = None
        self.parity_irq = False
        traffic.append(("R", registers.REFUSED, 0, 0xFFFFFFFF))
        traffic.append(("R", registers.BANK_STATUS, broken, registers.REFUSED_BIT | broken))
        return traffic

    def _collation_injection_traffic(self) -> list:
        injected = self.collation_injection
        word = registers.parity_inject_word(injected["code"], injected["bit"])
        return [("B", registers.PARITY_INJECT, [word]),
                ("R", registers.PARITY_INJECT, word, 0xFFFFFFFF),
                ("B", registers.collation_address(injected["entry"]), [injected["weight"]]),
                ("R", registers.PARITY_INJECT, 0, 0xFFFFFFFF),
                ("R", registers.parity_count_address(registers.COUNT_COLLATION), 0, 0xFFFFFFFF),
                ("R", registers.IRQ_STATUS, 0, registers.IRQ_PARITY)]

    def _injections_at(self, marker: int) -> list:
        traffic = []
        for injection in self.parity_injections:
            if injection["marker"] != marker:
                continue
            traffic.append(("W", injection["link"], injection["row"]))
            if injection["ram"] == "histogram":
                word = registers.parity_inject_word(injection["code"], injection["bit"])
                traffic += [("B", registers.PARITY_INJECT, [word]),
                            ("P", registers.PARITY_INJECT, 0, 0xFFFFFFFF)]
                self.resident[injection["bank"]].histogram_bits.append(injection["bit"])
                self.histogram_undetected += 1
                continue
            traffic += self._queue_injection(injection["code"], injection["bit"],
                                             injection["count_word"])
        return traffic

    def _queue_injection(self, code: int, bit: int, count_word: int) -> list:
        """Inject, wait until the word has been written and read and the
        image runs again, and check the count, the last error and the
        interrupt. A bad word waits at most a full ingest buffer (8 us)."""
        word = registers.parity_inject_word(code, bit)
        self.counts[count_word] += 1
        traffic = [("B", registers.PARITY_INJECT, [word]),
                   ("P", registers.PARITY_INJECT, 0, 0xFFFFFFFF),
                   ("T", ERROR_SETTLE_NS)]

        # the order and result errors restart the core
        if code in (registers.CODE_ORDER, registers.CODE_RESULT):
            traffic.append(("P", registers.PORT_STATUS, 0,
                            registers.CORE_DOWN | registers.TRANSMIT_DOWN))
        traffic.append(("R", registers.parity_count_address(count_word), self.counts[count_word],
                        0xFFFFFFFF))

        last = registers.LAST_RECORDED | code << registers.LAST_CODE_SHIFT
        mask = registers.LAST_RECORDED | 0x1F << registers.LAST_CODE_SHIFT
        if code >= registers.CODE_INGEST:
            last |= registers.INGEST_EVEN_BAD if bit < EVEN_WORD_BITS else registers.INGEST_ODD_BAD
            mask |= registers.INGEST_EVEN_BAD | registers.INGEST_ODD_BAD
        self.parity_last = (last, mask)
        traffic += [("R", registers.PARITY_LAST, last, mask),
                    ("R", registers.PARITY_STATUS, 0, registers.FAILED_MASK),
                    ("R", registers.IRQ_STATUS, registers.IRQ_PARITY, registers.IRQ_PARITY),
                    ("B", registers.IRQ_STATUS, [registers.IRQ_PARITY])]
        return traffic

    def _histogram_reads(self, bank: Bank) -> list:
        """Read every count of a bank. A count whose bit 31 or 32 was
        injected is still known, under a mask, and one with another bit is
        read but not checked."""
        mask = 0xFFFFFFFF
        for bit in bank.histogram_bits:
            mask &= 0x7FFFFFFF if bit == 31 else 0xFFFFFFFF if bit == 32 else 0
        traffic = [("R", registers.histogram_address(bank.number, r), count, mask)
                   for r, count in enumerate(bank.histogram)]

        # each bad count is found by now, and written back good
        if bank.histogram_bits:
            found = len(bank.histogram_bits)
            bank.histogram_bits = []
            self.histogram_undetected -= found
            self.counts[registers.COUNT_HISTOGRAM] += found
            self.histogram_error[bank.number] = True
            self.parity_irq = True
            self.parity_last = (registers.LAST_RECORDED | registers.CODE_HISTOGRAM << registers.LAST_CODE_SHIFT,
                                registers.LAST_RECORDED | 0x1E << registers.LAST_CODE_SHIFT)
            traffic.append(self._histogram_status(bank.number))
        return traffic

    def _histogram_status(self, number: int) -> tuple:
        bit = 1 << (registers.HISTOGRAM_ERROR_SHIFT + number)
        return ("R", registers.PARITY_STATUS, bit if self.histogram_error[number] else 0, bit)

    def _parity_final(self) -> list:
        traffic = [("R", registers.PARITY_INJECT, 0, 0xFFFFFFFF)]
        for word in range(COUNT_WORDS):
            if word == registers.COUNT_COLLATION and self.collation_injection is not None:
                continue
            if word == registers.COUNT_HISTOGRAM and self.histogram_undetected:
                continue
            traffic.append(("R", registers.parity_count_address(word), self.counts[word], 0xFFFFFFFF))

        status = sum(1 << (registers.HISTOGRAM_ERROR_SHIFT + b) for b in (0, 1) if self.histogram_error[b])
        mask = registers.FAILED_MASK
        if not self.histogram_undetected:
            mask |= 3 << registers.HISTOGRAM_ERROR_SHIFT
        traffic.append(("R", registers.PARITY_STATUS, status, mask))

        # the testbench judges a collation error, whose lane it knows
        if self.collation_injection is None and not self.histogram_undetected:
            last, mask = self.parity_last or (0, 0xFFFFFFFF)
            traffic.append(("R", registers.PARITY_LAST, last, mask))
            traffic.append(("R", registers.IRQ_STATUS, registers.IRQ_PARITY if self.parity_irq else 0,
                            registers.IRQ_PARITY))
        return traffic


def load_case(path: str) -> Case:
    name = path.rsplit("/", 1)[-1].removesuffix(".json")
    try:
        with open(path) as handle:
            spec = json.load(handle)
        return Case(spec, name)
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CaseError(f"{path}: {error!r}") from error
