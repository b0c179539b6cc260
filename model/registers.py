"""Register map"""

ID = 0x000000
RESET = 0x000001
PORT_STATUS = 0x000002
IRQ_ENABLE = 0x000003
IRQ_STATUS = 0x000004
SCRATCH = 0x000005
CONTROL = 0x000100
BANK_STATUS = 0x000101
LINK_STATUS = 0x000102
INJECT = 0x000103
PARITY_INJECT = 0x000104
PARITY_STATUS = 0x000105
PARITY_LAST = 0x000106
ROWS = 0x000110
ERROR_ROWS = 0x000113
ECC_CORRECTED = 0x000114
ECC_FATAL = 0x000115
ECC_FATAL_ADDR = 0x000116
LOSSES = 0x000117
REFUSED = 0x00011A
PARITY_COUNT = 0x000120
SCHEMA = 0x000200
SPLITTER = 0x010000
COLLATION = 0x020000
HISTOGRAM = 0x030000

COUNTERS = {
    "ERROR_ROWS": ERROR_ROWS,
    "ECC_CORRECTED": ECC_CORRECTED,
    "ECC_FATAL": ECC_FATAL,
}

# CONTROL bits
COMMIT = (1 << 0, 1 << 1)
RELEASE_SHIFT = 2
CLEAR_HISTOGRAM = (1 << 5, 1 << 6)
CLEAR_COUNTERS = 1 << 7
SOFT_RESET_SHIFT = 8

# BANK_STATUS fields
BANK_FREE = (1 << 0, 1 << 1)
BANK_OPEN = (1 << 2, 1 << 3)
CLAIM_SHIFT = 4
CLAIM_NONE = 0
CLAIM_MASK = 0x3F << CLAIM_SHIFT
VALID_SHIFT = 10
REFUSED_BIT = 1 << 16
BROKEN_SHIFT = 17

# IRQ_STATUS bits
IRQ_REFUSED = 1 << 3
IRQ_PARITY = 1 << 6

# PORT_STATUS bits
CORE_DOWN = 1 << 2
TRANSMIT_DOWN = 1 << 3

# PARITY_STATUS, PARITY_LAST and PARITY_COUNT fields
FAILED_MASK = 0x1F
HISTOGRAM_ERROR_SHIFT = 8
LAST_RECORDED = 1 << 31
LAST_CODE_SHIFT = 16
INGEST_EVEN_BAD = 1 << 9
INGEST_ODD_BAD = 1 << 10

# RAM codes of PARITY_INJECT and PARITY_LAST
CODE_COLLATION = 1
CODE_ORDER = 2
CODE_RESULT = 3
CODE_HISTOGRAM = 4
CODE_INGEST = 8
CODE_LANE_COLLATION = 16

# PARITY_COUNT words
COUNT_COLLATION = 0
COUNT_INGEST = 1
COUNT_ORDER = 4
COUNT_RESULT = 5
COUNT_HISTOGRAM = 6

VERSION = 6


def id_value(variant: str) -> int:
    return 0x5250_0000 | (VERSION << 8) | {"A": 0x0A, "B": 0x0B}[variant.upper()]


def claim_code(bank: int | None) -> int:
    return CLAIM_NONE if bank is None else 2 + bank


def claim_field(banks: list[int | None]) -> int:
    return sum(claim_code(bank) << (CLAIM_SHIFT + 2 * link) for link, bank in enumerate(banks))



def schema_address(bank: int, offset: int = 0) -> int:
    return SCHEMA + 0x20 * bank + offset


def schema_words(schema: dict) -> dict[int, int]:
    """Schema words by offset in the bank's block."""
    types = list(schema["column_types"]) + [0] * 16
    words = {
        0: (schema["column_count"] & 0x1F) | (len(schema["keys"]) << 8),
        1: sum((types[c] & 0xF) << (4 * c) for c in range(8)),
        2: sum((types[8 + c] & 0xF) << (4 * c) for c in range(8)),
    }
    for k, desc in enumerate(schema["keys"]):
        words[8 + k] = ((desc["column"] & 0xF)
                        | (desc.get("descending", False) << 4)
                        | (desc.get("nullable", False) << 5)
                        | (desc.get("nulls_last", False) << 6)
                        | ((desc.get("collation", 0) & 0xF) << 8))
    return words


def splitter_address(bank: int, index: int, word: int, key_bytes: int) -> int:
    return SPLITTER + 0x1000 * bank + (key_bytes // 4) * index + word


def splitter_words(splitter: bytes) -> list[int]:
    return [int.from_bytes(splitter[4 * w:4 * w + 4], "big") for w in range(len(splitter) // 4)]


def collation_address(entry: int) -> int:
    return COLLATION + entry


def histogram_address(bank: int, range_index: int) -> int:
    return HISTOGRAM + 0x200 * bank + range_index


def inject_word(codeword: int, bit_a: int | None, bit_b: int | None = None) -> int:
    word = (codeword & 3) << 16
    if bit_a is not None:
        word |= (bit_a & 0x7F) | 0x80
    if bit_b is not None:
        word |= ((bit_b & 0x7F) << 8) | 0x8000
    return word


def parity_inject_word(code: int, bit: int) -> int:
    return ((code & 0x1F) << 8) | (bit & 0x7F)


def parity_count_address(word: int) -> int:
    return PARITY_COUNT + word
