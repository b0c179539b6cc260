# Reference forms for the model tests

import struct
import uuid

INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE, DEC64, DEC128, STR8, STR16, UUID = range(12)

WIDTH = {INT8: 1, INT16: 2, INT32: 4, INT64: 8, FLOAT32: 4, FLOAT64: 8,
         DATE: 4, DEC64: 8, DEC128: 16, UUID: 16}
PREFIX = {STR8: 1, STR16: 2}
INTEGER_TYPES = (INT8, INT16, INT32, INT64, DATE, DEC64, DEC128)
FLOAT_EXPONENT_BITS = {FLOAT32: 8, FLOAT64: 11}
NAN_FORM = {FLOAT32: bytes.fromhex("ff800001"), FLOAT64: bytes.fromhex("fff0000000000001")}

HEADER_BYTES = 8
MAX_ROW_BYTES = 256
MAX_COLUMNS = 16
LEVELS = 9


def identity_weights():
    return [entry % 256 + 1 for entry in range(4096)]


def key_desc(column, descending=False, nullable=False, nulls_last=False, collation=0):
    return {"column": column, "descending": descending, "nullable": nullable,
            "nulls_last": nulls_last, "collation": collation}


def schema(column_types, keys):
    return {"column_count": len(column_types), "column_types": list(column_types),
            "keys": list(keys)}


# Row encoding

def encode_value(type_code, value):
    if type_code == UUID:
        return uuid.UUID(value).bytes if isinstance(value, str) else bytes(value)
    if type_code in PREFIX:
        return len(value).to_bytes(PREFIX[type_code], "little") + bytes(value)
    if type_code == FLOAT32:
        return struct.pack("<f", value)
    if type_code == FLOAT64:
        return struct.pack("<d", value)
    return value.to_bytes(WIDTH[type_code], "little", signed=True)


def float_raw(type_code, bits):
    return bits.to_bytes(WIDTH[type_code], "little")


def float_value(type_code, bits):
    return struct.unpack("<f" if type_code == FLOAT32 else "<d", float_raw(type_code, bits))[0]


def header(length, column_count, flags=0, null_bitmap=0, bank=0):
    return struct.pack("<HBBHBB", length, column_count, flags, null_bitmap, bank, 0)


def encode_row(column_raw, null_bitmap=0, trailing=b"", column_count=None, length=None):
    body = b"".join(column_raw) + trailing
    count = len(column_raw) if column_count is None else column_count
    size = HEADER_BYTES + len(body) if length is None else length
    return header(size, count, 0, null_bitmap) + body


def pad_row(row):
    return row + bytes(-len(row) % 8)


# Normalization

def normalize(type_code, raw, weights, collation=0):
    if type_code in PREFIX:
        size = PREFIX[type_code]
        count = int.from_bytes(raw[:size], "little")
        text = raw[size:size + count]
        return b"".join(weights[256 * collation + x].to_bytes(2, "big") for x in text) + b"\x00\x00"
    if type_code == UUID:
        return bytes(raw)

    width = WIDTH[type_code]
    bits = 8 * width
    sign = 1 << (bits - 1)
    if type_code in FLOAT_EXPONENT_BITS:
        pattern = int.from_bytes(raw, "little")
        exponent_bits = FLOAT_EXPONENT_BITS[type_code]
        mantissa_bits = bits - 1 - exponent_bits
        exponent = (pattern >> mantissa_bits) & ((1 << exponent_bits) - 1)
        mantissa = pattern & ((1 << mantissa_bits) - 1)
        if exponent == (1 << exponent_bits) - 1 and mantissa:
            return NAN_FORM[type_code]
        if pattern == sign:
            pattern = 0
        pattern ^= (1 << bits) - 1 if pattern & sign else sign
        return pattern.to_bytes(width, "big")

    value = int.from_bytes(raw, "little", signed=True)
    return (value + sign).to_bytes(width, "big")


def field(desc, type_code, raw, is_null, weights):
    if desc["nullable"] and is_null:
        marker = b"\xff" if desc["nulls_last"] else b"\x00"
        return marker + bytes(WIDTH.get(type_code, 0))
    value = normalize(type_code, raw, weights, desc["collation"])
    if desc["descending"]:
        value = bytes(255 - x for x in value)
    return b"\x01" + value if desc["nullable"] else value


# Key of one row

def column_spans(column_types, row, length):
    spans = []
    offset = HEADER_BYTES
    for type_code in column_types:
        if type_code in PREFIX:
            prefix = PREFIX[type_code]
            if offset + prefix > length:
                return None
            size = prefix + int.from_bytes(row[offset:offset + prefix], "little")
        else:
            size = WIDTH[type_code]
        if offset + size > length:
            return None
        spans.append((offset, size))
        offset += size
    return spans


def build_key(column_types, keys, row, weights, key_bytes):
    length, count, _, null_bitmap = struct.unpack_from("<HBBH", row)
    if length > MAX_ROW_BYTES:
        return None, "oversize"
    if length < HEADER_BYTES:
        return None, "short"
    if count > MAX_COLUMNS or count != len(column_types):
        return None, "column_count"
    if any(type_code > UUID for type_code in column_types):
        return None, "reserved_type"
    if any(desc["column"] >= count for desc in keys):
        return None, "key_column"
    spans = column_spans(column_types, row, length)
    if spans is None:
        return None, "past_end"

    key = b""
    for desc in keys:
        column = desc["column"]
        offset, size = spans[column]
        is_null = bool(null_bitmap >> column & 1)
        key += field(desc, column_types[column], row[offset:offset + size], is_null, weights)
    return key[:key_bytes].ljust(key_bytes, b"\x00"), None


# Splitter tree

def node_of_index(index):
    rank = index + 1
    zeros = (rank & -rank).bit_length() - 1
    return 2 ** (8 - zeros) + (rank >> (zeros + 1))


def walk(key, nodes):
    node = 1
    visited = []
    for _ in range(LEVELS):
        visited.append(node)
        node = 2 * node + (1 if key >= nodes[node] else 0)
    return node - 512, visited


def in_order(nodes, node=1):
    if node > 511:
        return []
    return in_order(nodes, 2 * node) + [nodes[node]] + in_order(nodes, 2 * node + 1)


# SECDED

WEIGHT3 = [value for value in range(256) if bin(value).count("1") == 3]
WEIGHT5 = [value for value in range(256) if bin(value).count("1") == 5]
COLUMNS = WEIGHT3 + WEIGHT5[:8]


CHECK_MASKS = [sum(1 << d for d in range(64) if COLUMNS[d] >> j & 1) for j in range(8)]


def check_bits(data):
    return sum(((data & CHECK_MASKS[j]).bit_count() & 1) << j for j in range(8))


def encode(data):
    return check_bits(data) << 64 | data


def decode(codeword):
    data = codeword & (2**64 - 1)
    syndrome = (codeword >> 64) ^ check_bits(data)
    if syndrome == 0:
        return data, "ok"
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "check"
    return data, "fatal"


# CRC-32/MPEG-2

def crc32_mpeg2_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def crc_of_words(words):
    return crc32_mpeg2_bits(word >> position & 1 for word in words for position in range(31, -1, -1))


def crc_of_bytes(data):
    return crc32_mpeg2_bits(byte >> position & 1 for byte in data for position in range(7, -1, -1))


# Pairwise order

def compare(a, b):
    return (a > b) - (a < b)


def field_compare(a, b):
    # Compare as if any bytes may follow, so a field that is a prefix of another is unordered
    if a == b:
        return 0
    for x, y in zip(a, b):
        if x != y:
            return compare(x, y)
    return None


def order_mismatches(encoded, expected_compare, labels):
    mismatches = []
    for i in range(len(encoded)):
        for j in range(len(encoded)):
            got = field_compare(encoded[i], encoded[j])
            want = expected_compare(i, j)
            if got != want:
                mismatches.append(f"{labels[i]!r} vs {labels[j]!r}: key order {got}, expected {want}")
    return mismatches


# Collation reads

def collation_operations(column_types, keys, row, key_bytes):
    """Entries that each string operation reads, in key order, or None for an
    error row. Every key column is planned as operations of its key bytes,
    and the plan is cut after the operation that reaches the key's end."""
    _, cause = build_key(column_types, keys, row, identity_weights(), key_bytes)
    if cause is not None:
        return None
    length, _, _, null_bitmap = struct.unpack_from("<HBBH", row)
    spans = column_spans(column_types, row, length)

    plan = []
    for desc in keys[:key_bytes // 4]:
        column = desc["column"]
        type_code = column_types[column]
        offset, size = spans[column]
        is_null = bool(null_bitmap >> column & 1)
        if type_code in PREFIX and not (desc["nullable"] and is_null):
            text = row[offset + PREFIX[type_code]:offset + size]
            pieces = [text[i:i + 2] for i in range(0, len(text), 2)] or [b""]
            for i, piece in enumerate(pieces):
                width = 2 * len(piece)
                width += 1 if desc["nullable"] and i == 0 else 0
                width += 2 if i == len(pieces) - 1 else 0
                plan.append((width, tuple(256 * desc["collation"] + x for x in piece)))
        else:
            width = len(field(desc, type_code, row[offset:offset + size], is_null, identity_weights()))
            plan.append((width, None))

    reads = []
    filled = 0
    for width, entries in plan:
        if filled >= key_bytes:
            break
        if entries is not None:
            reads.append(entries)
        filled += width
    return reads
