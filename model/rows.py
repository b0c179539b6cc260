"""Row encoding"""

import re
import struct

INT8, INT16, INT32, INT64 = 0, 1, 2, 3
FLOAT32, FLOAT64 = 4, 5
DATE = 6
DEC64, DEC128 = 7, 8
STR8, STR16 = 9, 10
UUID = 11

TYPE_NAMES = {
    "INT8": INT8, "INT16": INT16, "INT32": INT32, "INT64": INT64,
    "FLOAT32": FLOAT32, "FLOAT64": FLOAT64, "DATE": DATE,
    "DEC64": DEC64, "DEC128": DEC128, "STR8": STR8, "STR16": STR16, "UUID": UUID,
}

FIXED_WIDTH = {
    INT8: 1, INT16: 2, INT32: 4, INT64: 8, FLOAT32: 4, FLOAT64: 8,
    DATE: 4, DEC64: 8, DEC128: 16, UUID: 16,
}
PREFIX_WIDTH = {STR8: 1, STR16: 2}

HEADER_BYTES = 8
MAX_ROW_BYTES = 256
MAX_COLUMNS = 16
FLAG_CONTROL = 0x01
FLAG_BATCH_START = 0x02


UUID_TEXT = re.compile(r"[0-9a-fA-F]{8}-[0-9a-fA-F]{4}-[0-9a-fA-F]{4}-[0-9a-fA-F]{4}-[0-9a-fA-F]{12}")
UUID_HALVES = (re.compile(r"[0-9a-fA-F]{8}-[0-9a-fA-F]{4}-[0-9a-fA-F]{4}"),
               re.compile(r"[0-9a-fA-F]{4}-[0-9a-fA-F]{12}"))


def is_reserved(type_code: int) -> bool:
    return not 0 <= type_code <= UUID


def uuid_bytes(text: str) -> bytes:
    """The 16 row bytes of a UUID in its 8-4-4-4-12 text form."""
    if not isinstance(text, str) or not UUID_TEXT.fullmatch(text):
        raise ValueError(f"UUID {text!r} is not in the 8-4-4-4-12 hex form")
    return bytes.fromhex(text.replace("-", ""))


def uuid_half(text: str, half: int) -> bytes:
    """Bytes 0 to 7 (half 0, text form 8-4-4) or 8 to 15 (half 1, 4-12)."""
    if not isinstance(text, str) or not UUID_HALVES[half].fullmatch(text):
        form = ("8-4-4", "4-12")[half]
        raise ValueError(f"UUID half {text!r} is not in the {form} hex form")
    return bytes.fromhex(text.replace("-", ""))


def type_code(name) -> int:
    """Accept a type name from the specification or a numeric code."""
    if isinstance(name, int):
        if not 0 <= name <= 15:
            raise ValueError(f"type code {name} is not 4 bits")
        return name
    try:
        return TYPE_NAMES[name.upper()]
    except KeyError:
        raise ValueError(f"unknown column type {name!r}") from None


def encode_value(type_code: int, python_value) -> bytes:
    """Row encoding of one column. None gives a zero value, which is what a
    null column can carry."""
    if python_value is None:
        python_value = b"" if type_code in PREFIX_WIDTH else bytes(FIXED_WIDTH.get(type_code, 0))
    if isinstance(python_value, (bytes, bytearray)) and type_code not in PREFIX_WIDTH:
        width = FIXED_WIDTH.get(type_code, len(python_value))
        if len(python_value) != width:
            raise ValueError(f"raw value of {len(python_value)} bytes for type {type_code}")
        return bytes(python_value)

    # a UUID goes into the row in text order, never byte-swapped
    if type_code == UUID:
        if isinstance(python_value, int) and not isinstance(python_value, bool):
            if not 0 <= python_value < 1 << 128:
                raise ValueError(f"UUID {python_value} is not a 128-bit number")
            return python_value.to_bytes(16, "big")
        return uuid_bytes(python_value)

    if type_code in (INT8, INT16, INT32, INT64, DATE, DEC64, DEC128):
        return int(python_value).to_bytes(FIXED_WIDTH[type_code], "little", signed=True)
    if type_code == FLOAT32:
        return struct.pack("<f", python_value)
    if type_code == FLOAT64:
        return struct.pack("<d", python_value)
    if type_code in PREFIX_WIDTH:
        data = python_value.encode("utf-8") if isinstance(python_value, str) else bytes(python_value)
        return len(data).to_bytes(PREFIX_WIDTH[type_code], "little") + data
    raise ValueError(f"no encoding for reserved type {type_code}")


def header(length: int, column_count: int, flags: int = 0, null_bitmap: int = 0,
           bank: int = 0) -> bytes:
    return (length.to_bytes(2, "little") + bytes([column_count & 0xFF, flags])
            + null_bitmap.to_bytes(2, "little") + bytes([bank, 0]))


def encode_row(schema: dict, values: list, nulls: list[bool]) -> bytes:
    types = schema["column_types"]
    if len(values) != len(types) or len(nulls) != len(types):
        raise ValueError("values and nulls must match the schema's columns")
    body = b"".join(encode_value(t, v) for t, v in zip(types, values))
    bitmap = sum(1 << i for i, null in enumerate(nulls) if null)
    return header(HEADER_BYTES + len(body), len(types), 0, bitmap) + body


def batch_start(bank) -> bytes:
    return header(HEADER_BYTES, 0, FLAG_CONTROL | FLAG_BATCH_START, 0, bank & 1)


def units(row_bytes: bytes) -> list[int]:
    padded = row_bytes + bytes(-len(row_bytes) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def parse_header(row: bytes) -> dict:
    return {
        "length": int.from_bytes(row[0:2], "little"),
        "column_count": row[2],
        "flags": row[3],
        "null_bitmap": int.from_bytes(row[4:6], "little"),
        "bank": row[6],
    }
