"""Key normalization and assembly"""

from .rows import (FIXED_WIDTH, PREFIX_WIDTH, HEADER_BYTES, MAX_ROW_BYTES, MAX_COLUMNS,
                   FLOAT32, FLOAT64, UUID, is_reserved)

COLLATION_ENTRIES = 4096
NULL_FIRST = 0x00
NULL_LAST = 0xFF
PRESENT = 0x01

_FLOAT_LAYOUT = {
    # width, sign bit, exponent mask, mantissa mask, NaN result
    FLOAT32: (4, 1 << 31, 0x7F800000, 0x007FFFFF, 0xFF800001),
    FLOAT64: (8, 1 << 63, 0x7FF0000000000000, 0x000FFFFFFFFFFFFF, 0xFFF0000000000001),
}


def identity_collation() -> list[int]:
    return [(entry & 0xFF) + 1 for entry in range(COLLATION_ENTRIES)]


def column_size(type_code: int, data: bytes, offset: int) -> int | None:
    """Bytes taken by a column at offset, length prefix included, or None
    when its length prefix does not fit in data."""
    if type_code in FIXED_WIDTH:
        return FIXED_WIDTH[type_code]
    prefix = PREFIX_WIDTH[type_code]
    if offset + prefix > len(data):
        return None
    return prefix + int.from_bytes(data[offset:offset + prefix], "little")


def _normalize_float(type_code: int, value_bytes: bytes) -> bytes:
    width, sign, exponent, mantissa, nan = _FLOAT_LAYOUT[type_code]
    bits = int.from_bytes(value_bytes, "little")
    if bits & exponent == exponent and bits & mantissa:
        bits = nan
    else:
        if bits == sign:
            bits = 0
        bits = bits ^ ((1 << 8 * width) - 1) if bits & sign else bits ^ sign
    return bits.to_bytes(width, "big")


def normalize(type_code: int, value_bytes: bytes, collation: list[int],
              collation_number: int) -> bytes:
    """The value v of one column. value_bytes is the column as encoded in
    the row, so a string includes its length prefix."""
    if is_reserved(type_code):
        raise ValueError(f"reserved type {type_code}")

    if type_code in (FLOAT32, FLOAT64):
        if len(value_bytes) != FIXED_WIDTH[type_code]:
            raise ValueError("float value of the wrong width")
        return _normalize_float(type_code, value_bytes)

    # a UUID compares as its 16 bytes in row order, with no sign to invert
    if type_code == UUID:
        if len(value_bytes) != FIXED_WIDTH[UUID]:
            raise ValueError("UUID value of the wrong width")
        return bytes(value_bytes)

    if type_code in FIXED_WIDTH:
        width = FIXED_WIDTH[type_code]
        if len(value_bytes) != width:
            raise ValueError(f"value of {len(value_bytes)} bytes for a {width}-byte type")
        value = bytearray(value_bytes[::-1])
        value[0] ^= 0x80
        return bytes(value)

    prefix = PREFIX_WIDTH[type_code]
    length = int.from_bytes(value_bytes[:prefix], "little")
    if len(value_bytes) != prefix + length:
        raise ValueError("string length prefix does not match the value")
    base = 256 * collation_number
    weights = bytearray()
    for x in value_bytes[prefix:]:
        weights += collation[base + x].to_bytes(2, "big")
    return bytes(weights) + b"\x00\x00"


def field(key_desc: dict, type_code: int, value_bytes: bytes, is_null: bool,
          collation: list[int]) -> bytes:
    nullable = key_desc.get("nullable", False)
    if nullable and is_null:
        marker = NULL_LAST if key_desc.get("nulls_last", False) else NULL_FIRST
        return bytes([marker]) + bytes(FIXED_WIDTH.get(type_code, 0))

    value = normalize(type_code, value_bytes, collation, key_desc.get("collation", 0))
    if key_desc.get("descending", False):
        value = bytes(b ^ 0xFF for b in value)
    return bytes([PRESENT]) + value if nullable else value


def walk(column_types: list[int], row: bytes, length: int) -> list[tuple[int, int]] | None:
    """(offset, size) of every column, or None if one extends past length."""
    data = row[:length]
    offset = HEADER_BYTES
    spans = []
    for type_code in column_types:
        size = column_size(type_code, data, offset)
        if size is None or offset + size > length:
            return None
        spans.append((offset, size))
        offset += size
    return spans


def build_key(schema: dict, row: bytes, collation: list[int],
              key_bytes: int) -> tuple[bytes | None, str | None]:
    """Return (key, None), or (None, cause) for an error row.

    Causes: "oversize", "short", "column_count", "reserved_type",
    "key_column", "past_end"."""
    # take at most 8 (A) or 4 (B) key columns, as the schema register does
    keys = schema["keys"][:key_bytes // 4]

    length = int.from_bytes(row[0:2], "little")
    if length > MAX_ROW_BYTES:
        return None, "oversize"
    if length < HEADER_BYTES:
        return None, "short"
    if len(row) < length:
        raise ValueError(f"row holds {len(row)} bytes but its length is {length}")

    count = row[2]
    if len(schema["column_types"]) < schema["column_count"]:
        raise ValueError("schema has fewer column types than columns")
    types = schema["column_types"][:schema["column_count"]]
    if count > MAX_COLUMNS or count != schema["column_count"]:
        return None, "column_count"
    if any(is_reserved(t) for t in types):
        return None, "reserved_type"
    if any(k["column"] >= count for k in keys):
        return None, "key_column"
    spans = walk(types, row, length)
    if spans is None:
        return None, "past_end"

    null_bitmap = int.from_bytes(row[4:6], "little")
    key = bytearray()
    for desc in keys:
        column = desc["column"]
        offset, size = spans[column]
        key += field(desc, types[column], row[offset:offset + size],
                     bool((null_bitmap >> column) & 1), collation)
        if len(key) >= key_bytes:
            break
    return bytes(key[:key_bytes]).ljust(key_bytes, b"\x00"), None


def collation_reads(schema: dict, row: bytes, key_bytes: int) -> list[tuple[int, ...]] | None:
    """Collation entries that each string operation of a row reads, or None
    for an error row.

    An operation reads the entries of the characters within its count only:
    a string of n bytes takes max(1, ceil(n/2)) operations of up to two
    characters, and the operations stop with the one that fills the key."""
    _, cause = build_key(schema, row, identity_collation(), key_bytes)
    if cause is not None:
        return None

    keys = schema["keys"][:key_bytes // 4]
    types = schema["column_types"][:schema["column_count"]]
    spans = walk(types, row, int.from_bytes(row[0:2], "little"))
    null_bitmap = int.from_bytes(row[4:6], "little")
    operations = []
    position = 0
    for desc in keys:
        column = desc["column"]
        type_code = types[column]
        nullable = desc.get("nullable", False)
        marker = 1 if nullable else 0
        is_null = bool((null_bitmap >> column) & 1)

        # fixed columns and nulls only move the key position
        if type_code not in PREFIX_WIDTH or (nullable and is_null):
            position += len(field(desc, type_code, row[spans[column][0]:sum(spans[column])],
                                  is_null, identity_collation()))
            if position >= key_bytes:
                break
            continue

        # string operations, two characters each
        offset, size = spans[column]
        prefix = PREFIX_WIDTH[type_code]
        text = row[offset + prefix:offset + size]
        count = max(1, -(-len(text) // 2))
        base = 256 * desc.get("collation", 0)
        for index in range(count):
            characters = text[2 * index:2 * index + 2]
            operations.append(tuple(base + x for x in characters))
            position += (marker if index == 0 else 0) + 2 * len(characters)
            position += 2 if index == count - 1 else 0
            if position >= key_bytes:
                return operations
    return operations


def failed_operations(reads: list[tuple[int, ...]] | None, bad_entries) -> int:
    """Operations with at least one counted read of a bad entry."""
    if not reads:
        return 0
    return sum(1 for operation in reads if any(entry in bad_entries for entry in operation))
