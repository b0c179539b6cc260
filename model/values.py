"""Column value generators"""

import random
import struct

from .rows import (INT8, INT16, INT32, INT64, FLOAT32, FLOAT64, DATE, DEC64, DEC128, UUID,
                   FIXED_WIDTH, PREFIX_WIDTH, encode_value, is_reserved, uuid_half)

_INTEGER_BITS = {INT8: 8, INT16: 16, INT32: 32, INT64: 64, DATE: 32, DEC64: 64, DEC128: 128}
_UUID_KEYS = {"first", "second", "choices", "pool"}

# Raw bit patterns of the special float values, NaNs of both signs included
_FLOAT_SPECIALS = {
    FLOAT32: [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0xFFFFFFFF, 0x00000001, 0x80000001, 0x7F7FFFFF, 0xFF7FFFFF],
    FLOAT64: [0x0000000000000000, 0x8000000000000000, 0x7FF0000000000000,
              0xFFF0000000000000, 0x7FF8000000000000, 0xFFF8000000000000,
              0x7FF0000000000001, 0xFFFFFFFFFFFFFFFF, 0x0000000000000001,
              0x8000000000000001, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF],
}


def _text(value) -> bytes:
    return value.encode("latin-1") if isinstance(value, str) else bytes(value)


def max_size(type_code: int, spec: dict, width: int | None) -> int:
    """Largest encoding that a generator can give, length prefix included."""
    if is_reserved(type_code):
        return width
    if type_code in FIXED_WIDTH:
        return FIXED_WIDTH[type_code]
    if "choices" in spec:
        return PREFIX_WIDTH[type_code] + max(len(_text(c)) for c in spec["choices"])
    return PREFIX_WIDTH[type_code] + spec.get("length", [0, 16])[1]


class ColumnGenerator:
    """Draws the row encoding of one column.

    A pool is drawn once from its own seed, so rows and the sample that
    splitters are drawn from share the same values."""

    def __init__(self, type_code: int, spec: dict, pool_seed: str, width: int | None = None):
        self.type_code = type_code
        self.spec = spec
        self.width = width
        self.pool = None
        if is_reserved(type_code) and not width:
            raise ValueError(f"reserved type {type_code} needs a width")

        # fixed halves of a UUID, one list for bytes 0 to 7 and one for 8 to 15
        self.halves = [None, None]
        if type_code == UUID:
            unknown = set(spec) - _UUID_KEYS
            if unknown:
                raise ValueError(f"UUID values take no {', '.join(sorted(unknown))}")
            if "choices" in spec and {"first", "second"} & set(spec):
                raise ValueError("UUID values take choices or halves, not both")
            for half, name in enumerate(("first", "second")):
                if name in spec:
                    if not spec[name]:
                        raise ValueError(f"UUID values: empty {name} list")
                    self.halves[half] = [uuid_half(text, half) for text in spec[name]]
        if "choices" in spec:
            self.pool = [encode_value(type_code, self.python(c)) for c in spec["choices"]]
        elif "pool" in spec:
            pool_rng = random.Random(pool_seed)
            self.pool = [self._fresh(pool_rng) for _ in range(spec["pool"])]

    def python(self, value):
        return _text(value) if self.type_code in PREFIX_WIDTH else value

    def __call__(self, rng: random.Random) -> bytes:
        if self.pool is not None:
            return rng.choice(self.pool)
        return self._fresh(rng)

    def _fresh(self, rng: random.Random) -> bytes:
        spec = self.spec
        code = self.type_code

        # reserved types get raw bytes
        if is_reserved(code):
            return rng.randbytes(self.width)

        # UUIDs, each half random or from its list
        if code == UUID:
            return b"".join(rng.randbytes(8) if choices is None else rng.choice(choices)
                            for choices in self.halves)

        # integers, dates and decimals
        if code in _INTEGER_BITS:
            bits = _INTEGER_BITS[code]
            low = spec.get("min", -(1 << (bits - 1)))
            high = spec.get("max", (1 << (bits - 1)) - 1)
            step = spec.get("step", 1)
            return encode_value(code, low + step * rng.randint(0, (high - low) // step))

        # floats, some of them special
        if code in (FLOAT32, FLOAT64):
            if rng.random() < spec.get("special_rate", 0.0):
                width = FIXED_WIDTH[code]
                return rng.choice(_FLOAT_SPECIALS[code]).to_bytes(width, "little")
            value = rng.uniform(spec.get("min", -1.0e6), spec.get("max", 1.0e6))
            return struct.pack("<f" if code == FLOAT32 else "<d", value)

        # strings
        alphabet = _text(spec["alphabet"]) if "alphabet" in spec else bytes(range(256))
        shortest, longest = spec.get("length", [0, 16])
        length = rng.randint(shortest, longest)
        return encode_value(code, bytes(rng.choice(alphabet) for _ in range(length)))
